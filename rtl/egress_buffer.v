// Output skid with two writes and one read a cycle, and the pipeline advance enable.
module egress_buffer #(
    parameter SKID_DEPTH = 4,
    parameter ADVANCE_COPIES = 5
) (
    input                       clk,
    input                       rst,
    input                       test_enable,
    input                       write_valid,
    input                       write_last,
    input      [63:0]           write_keep,
    input      [511:0]          write_data,
    input      [8:0]            write_next_hop,
    input                       extra_valid,
    input      [63:0]           extra_keep,
    input      [511:0]          extra_data,
    output     [511:0]          m_axis_tdata,
    output     [63:0]           m_axis_tkeep,
    output                      m_axis_tlast,
    output     [31:0]           m_axis_tuser,
    output                      m_axis_tvalid,
    input                       m_axis_tready,
    output     [ADVANCE_COPIES-1:0] advance
);

    // The head entry is the m_axis register. The other entries form a ring that
    // takes every write, including a beat that also goes straight to an empty or
    // draining head, so the ring's write side never waits on m_axis_tready.
    localparam SLOTS = SKID_DEPTH - 1;
    localparam WIDTH = 9 + 1 + 64 + 512;
    localparam [3:0] LAST_SLOT = SLOTS - 1;
    localparam [4:0] ADVANCE_LIMIT = SKID_DEPTH - 2;

    function [3:0] slot_after;
        input [3:0] slot;
        input [1:0] steps;
        reg   [4:0] sum;
        begin
            sum = {1'b0, slot} + {3'd0, steps};
            if (sum > {1'b0, LAST_SLOT})
                slot_after = sum[3:0] - LAST_SLOT - 4'd1;
            else
                slot_after = sum[3:0];
        end
    endfunction

    reg             advance_local;
    reg             head_valid;
    reg [WIDTH-2:0] head;            // tlast held apart
    reg             head_last;
    reg [3:0]       read_slot;
    reg [3:0]       write_slot;
    reg [3:0]       stored;          // ring entries behind the head

    wire write_main = advance_local & write_valid;
    wire write_extra = advance_local & extra_valid;
    wire [1:0] writes = {1'b0, write_main} + {1'b0, write_extra};

    wire [WIDTH-1:0] main_entry = {write_next_hop, write_last, write_keep, write_data};
    wire [WIDTH-1:0] extra_entry = {write_next_hop, 1'b1, extra_keep, extra_data};

    wire [3:0] second_slot = slot_after(write_slot, 2'd1);

    // RING
    wire [WIDTH*SLOTS-1:0] ring;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entry
            localparam [3:0] INDEX = slot;
            reg [WIDTH-1:0] word;
            wire            entry_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write_main & write_slot == INDEX) | (write_extra & second_slot == INDEX)),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock)
                word <= write_slot == INDEX ? main_entry : extra_entry;

            assign ring[WIDTH*slot +: WIDTH] = word;
        end
    endgenerate

    reg [WIDTH-1:0] ring_head;
    integer         index;

    always @* begin
        ring_head = {WIDTH{1'b0}};
        for (index = 0; index < SLOTS; index = index + 1)
            ring_head = ring_head | ({WIDTH{read_slot == index[3:0]}} & ring[WIDTH*index +: WIDTH]);
    end

    // HEAD
    wire read = head_valid & m_axis_tready;
    wire head_open = read | ~head_valid;
    wire head_fill = head_open & (stored != 4'd0 | write_main);
    wire head_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_fill),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    wire [WIDTH-1:0] head_source = stored != 4'd0 ? ring_head : main_entry;

    always @(posedge head_clock)
        head <= {head_source[WIDTH-1:577], head_source[575:0]};

    // tlast is a control output, so it is reset and never unknown while the port is idle.
    always @(posedge clk) begin
        if (rst)
            head_last <= 1'b0;
        else if (head_fill)
            head_last <= head_source[576];
    end

    // OCCUPANCY
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            read_slot <= 4'd0;
            write_slot <= 4'd0;
            stored <= 4'd0;
        end else begin
            head_valid <= ~head_open | head_fill;
            read_slot <= slot_after(read_slot, {1'b0, head_fill});
            write_slot <= slot_after(write_slot, writes);
            stored <= stored + {2'd0, writes} - {3'd0, head_fill};
        end
    end

    // ADVANCE
    // Occupancy after this cycle's writes, not counting this cycle's read, keeps
    // m_axis_tready off the enable. Every copy is its own register.
    wire [4:0] filled = {4'd0, head_valid} + {1'b0, stored} + {3'd0, writes};
    wire       advance_next = filled <= ADVANCE_LIMIT;

    always @(posedge clk) begin
        if (rst)
            advance_local <= 1'b0;
        else
            advance_local <= advance_next;
    end

    genvar copy;
    generate
        for (copy = 0; copy < ADVANCE_COPIES; copy = copy + 1) begin : replica
            reg enable;

            always @(posedge clk) begin
                if (rst)
                    enable <= 1'b0;
                else
                    enable <= advance_next;
            end

            assign advance[copy] = enable;
        end
    endgenerate

    // PACKET OUT
    assign m_axis_tdata = head[511:0];
    assign m_axis_tkeep = head[575:512];
    assign m_axis_tlast = head_last;
    assign m_axis_tuser = {23'd0, head[584:576]};
    assign m_axis_tvalid = head_valid;

endmodule
