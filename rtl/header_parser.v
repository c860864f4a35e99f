// First-beat parse: packet class, VLAN tag and insertion offset.
module header_parser (
    /* verilator lint_off UNUSEDSIGNAL */
    input  [511:0] data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [63:0]  keep,
    input          last,
    output [1:0]   pkt_class,
    output         vlan,
    output [2:0]   sl,
    output [2:0]   le,
    output [7:0]   ins_offset
);

    localparam [1:0] CLASS_UNSUPPORTED = 2'd0;
    localparam [1:0] CLASS_SRH         = 2'd1;
    localparam [1:0] CLASS_REDUCED     = 2'd2;
    localparam [1:0] CLASS_NEW         = 2'd3;

    // Header ends beyond the valid bytes of the first beat
    function short_of;
        input [63:0] valid_lanes;
        input        final_beat;
        input [6:0]  bytes;
        begin
            if (bytes > 7'd64)
                short_of = 1'b1;
            else
                short_of = final_beat & ~valid_lanes[bytes[5:0] - 6'd1];
        end
    endfunction

    assign vlan = {data[8*12 +: 8], data[8*13 +: 8]} == 16'h8100;

    // The untagged (tag 0) and tagged (tag 1) layouts are parsed side by side and
    // picked by the tag at the end, so the tag compare stays off the field paths.
    wire [3:0]  class_by_tag;
    wire [5:0]  sl_by_tag;
    wire [5:0]  le_by_tag;
    wire [15:0] offset_by_tag;

    genvar tag;
    generate
        for (tag = 0; tag < 2; tag = tag + 1) begin : layout
            localparam IP = 14 + 4 * tag;
            localparam ROUTING = IP + 40;
            localparam [6:0] IP_END = IP + 40;
            localparam [6:0] ROUTING_END = ROUTING + 5;
            localparam [7:0] NEW_OFFSET = IP + 40;
            localparam [7:0] FIRST_OFFSET = ROUTING + 24;

            wire [15:0] ethertype = {data[8*(IP-2) +: 8], data[8*(IP-1) +: 8]};
            wire [3:0]  version = data[8*IP+4 +: 4];
            wire [15:0] payload_length = {data[8*(IP+4) +: 8], data[8*(IP+5) +: 8]};
            wire [7:0]  next_header = data[8*(IP+6) +: 8];
            wire [7:0]  ext_length = data[8*(ROUTING+1) +: 8];
            wire [7:0]  routing_type = data[8*(ROUTING+2) +: 8];
            wire [7:0]  segments_left = data[8*(ROUTING+3) +: 8];
            wire [7:0]  last_entry = data[8*(ROUTING+4) +: 8];

            // IPv6 header
            wire ipv6 = ethertype == 16'h86DD && version == 4'd6;
            wire length_room = payload_length <= 16'd65471;

            // Upper-layer next header
            reg upper_layer;
            always @* begin
                case (next_header)
                    8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd59, 8'd60,
                    8'd135, 8'd139, 8'd140, 8'd253, 8'd254:
                        upper_layer = 1'b0;
                    default:
                        upper_layer = 1'b1;
                endcase
            end

            // Routing header checks
            // The payload length test keeps the insertion point inside the IPv6 packet.
            wire       full_list = {1'b0, segments_left} == {1'b0, last_entry} + 9'd1;
            wire       active_list = segments_left <= last_entry;
            wire [2:0] list_end = active_list ? segments_left[2:0] : last_entry[2:0];
            wire [7:0] insertion = FIRST_OFFSET + {1'b0, list_end, 4'd0};

            wire routing_ok = next_header == 8'd43
                              && routing_type == 8'd4
                              && last_entry <= 8'd6
                              && ext_length >= {last_entry[6:0], 1'b0} + 8'd2
                              && ext_length <= 8'd247
                              && (active_list || full_list)
                              && payload_length >= 16'd24 + {9'd0, list_end, 4'd0}
                              && !short_of(keep, last, ROUTING_END);

            wire new_ok = upper_layer && !short_of(keep, last, IP_END);

            reg [1:0] layout_class;
            always @* begin
                if (!ipv6 || !length_room)
                    layout_class = CLASS_UNSUPPORTED;
                else if (routing_ok && active_list)
                    layout_class = CLASS_SRH;
                else if (routing_ok)
                    layout_class = CLASS_REDUCED;
                else if (new_ok)
                    layout_class = CLASS_NEW;
                else
                    layout_class = CLASS_UNSUPPORTED;
            end

            assign class_by_tag[2*tag +: 2] = layout_class;
            assign sl_by_tag[3*tag +: 3] = segments_left[2:0];
            assign le_by_tag[3*tag +: 3] = last_entry[2:0];
            assign offset_by_tag[8*tag +: 8] = next_header == 8'd43 ? insertion : NEW_OFFSET;
        end
    endgenerate

    assign pkt_class = vlan ? class_by_tag[3:2] : class_by_tag[1:0];
    assign sl = vlan ? sl_by_tag[5:3] : sl_by_tag[2:0];
    assign le = vlan ? le_by_tag[5:3] : le_by_tag[2:0];
    assign ins_offset = vlan ? offset_by_tag[15:8] : offset_by_tag[7:0];

endmodule
