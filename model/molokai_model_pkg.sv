// Untimed reference model of the packet lookups and rewrite.
package molokai_model_pkg;

  typedef enum int {OUTCOME_PRIMARY = 0, OUTCOME_REPAIRED = 1, OUTCOME_UNSUPPORTED = 2} outcome_t;
  typedef enum int {CLASS_UNSUPPORTED = 0, CLASS_SRH = 1, CLASS_REDUCED = 2, CLASS_NEW = 3} packet_class_t;

  // RESULT OF ONE PACKET
  class model_result;
    byte unsigned  bytes[$];       // output packet
    bit [8:0]      next_hop;
    outcome_t      outcome;
    bit            egress_down;
    bit            truncated;
    packet_class_t packet_class;
    int            insert_offset;  // -1 for an unsupported class
    int            growth;         // bytes actually inserted
    int            sid_count;      // 0 unless the repair list was read
  endclass

  // MODEL
  class molokai_model;
    bit [31:0]  protection [2048];
    bit [127:0] repair     [2][256][3];  // epoch, list, SID slot
    bit [63:0]  adjacency  [256];
    bit         live       [512];        // 1 = up
    bit         epoch;                   // active epoch

    function new();
      foreach (live[i])
        live[i] = 1'b1;
    endfunction

    function void apply_event(int unsigned index, bit up);
      live[index[8:0]] = up;
    endfunction

    local function bit [15:0] field(byte unsigned head[64], int offset);
      return {head[offset], head[offset + 1]};
    endfunction

    local function bit upper_layer(byte unsigned next_header);
      return !(next_header inside {0, 43, 44, 50, 51, 59, 60, 135, 139, 140, 253, 254});
    endfunction

    // PARSING
    function packet_class_t parse(byte unsigned pkt[$], output int insert_offset);
      byte unsigned  head[64];
      int            first_length;
      int            l3;
      int            srh;
      bit [15:0]     payload_length;
      byte unsigned  next_header;
      byte unsigned  header_length;
      byte unsigned  segments_left;
      byte unsigned  last_entry;
      int            insert;
      packet_class_t packet_class;

      insert_offset = -1;

      // First beat, empty lanes read as 0
      first_length = (pkt.size() < 64) ? pkt.size() : 64;
      foreach (head[q])
        head[q] = (q < first_length) ? pkt[q] : 8'h00;

      // Ethernet, one tag at most, IPv6
      l3 = (field(head, 12) == 16'h8100) ? 18 : 14;
      if (field(head, l3 - 2) != 16'h86DD || head[l3][7:4] != 4'd6)
        return CLASS_UNSUPPORTED;
      payload_length = field(head, l3 + 4);
      next_header = head[l3 + 6];
      srh = l3 + 40;

      // Segment routing header
      if (next_header == 43) begin
        header_length = head[srh + 1];
        segments_left = head[srh + 3];
        last_entry = head[srh + 4];
        if (head[srh + 2] != 4 || last_entry > 6 || header_length < 2 * (last_entry + 1))
          return CLASS_UNSUPPORTED;
        if (segments_left > last_entry + 1 || header_length > 255 - 8)
          return CLASS_UNSUPPORTED;

        // The fields that the rewrite reads end with Last Entry, inside the first beat even with a tag.
        if (pkt.size() <= 64 && pkt.size() < srh + 5)
          return CLASS_UNSUPPORTED;

        if (segments_left <= last_entry) begin
          packet_class = CLASS_SRH;
          insert = srh + 8 + 16 * (int'(segments_left) + 1);
        end else begin
          packet_class = CLASS_REDUCED;
          insert = srh + 8 + 16 * (int'(last_entry) + 1);
        end

      // Upper-layer header
      end else if (upper_layer(next_header)) begin
        if (first_length < srh)
          return CLASS_UNSUPPORTED;
        packet_class = CLASS_NEW;
        insert = srh;
      end else begin
        return CLASS_UNSUPPORTED;
      end

      // Insertion point and room to grow
      if (insert > srh + int'(payload_length) || payload_length > 65535 - 64)
        return CLASS_UNSUPPORTED;
      insert_offset = insert;
      return packet_class;
    endfunction

    // REWRITE
    local function void rewrite(byte unsigned pkt[$], bit [127:0] sids [3], model_result result);
      int           count = result.sid_count;
      int           insert = result.insert_offset;
      int           l3 = ({pkt[12], pkt[13]} == 16'h8100) ? 18 : 14;
      int           srh = l3 + 40;
      bit [127:0]   destination;
      bit [15:0]    payload_length;
      byte unsigned block[$];
      byte unsigned changed[$];

      for (int b = 0; b < 16; b++)
        destination[127 - 8 * b -: 8] = pkt[l3 + 24 + b];

      // Inserted block
      if (result.packet_class == CLASS_NEW) begin
        block = '{pkt[l3 + 6], 8'(2 * count), 8'd4, 8'(count), 8'(count - 1), 8'd0, 8'd0, 8'd0};
        for (int b = 0; b < 16; b++)
          block.push_back(destination[127 - 8 * b -: 8]);
        for (int i = count - 1; i >= 1; i--)
          for (int b = 0; b < 16; b++)
            block.push_back(sids[i][127 - 8 * b -: 8]);
      end else begin
        if (result.packet_class == CLASS_REDUCED)
          for (int b = 0; b < 16; b++)
            block.push_back(destination[127 - 8 * b -: 8]);
        for (int i = count - 1; i >= 0; i--)
          for (int b = 0; b < 16; b++)
            block.push_back(sids[i][127 - 8 * b -: 8]);
      end

      // Header fields
      changed = pkt;
      if (result.packet_class == CLASS_NEW) begin
        changed[l3 + 6] = 8'd43;
      end else begin
        // Hdr Ext Len counts 8-byte units and Last Entry 16-byte entries, so both follow the block size.
        changed[srh + 1] = changed[srh + 1] + 8'(block.size() / 8);
        changed[srh + 3] = changed[srh + 3] + 8'(count);
        changed[srh + 4] = changed[srh + 4] + 8'(block.size() / 16);
      end
      payload_length = {pkt[l3 + 4], pkt[l3 + 5]} + 16'(block.size());
      changed[l3 + 4] = payload_length[15:8];
      changed[l3 + 5] = payload_length[7:0];
      for (int b = 0; b < 16; b++)
        changed[l3 + 24 + b] = sids[0][127 - 8 * b -: 8];

      // A packet that ends before the insertion point keeps its length.
      if (pkt.size() < insert) begin
        result.truncated = 1'b1;
        result.bytes = changed;
        return;
      end

      // Output packet
      result.growth = block.size();
      result.bytes.delete();
      for (int q = 0; q < insert; q++)
        result.bytes.push_back(changed[q]);
      foreach (block[i])
        result.bytes.push_back(block[i]);
      for (int q = insert; q < pkt.size(); q++)
        result.bytes.push_back(pkt[q]);
    endfunction

    // LOOKUPS AND DECISION
    function model_result process(byte unsigned pkt[$], bit [10:0] dest);
      model_result result = new();
      bit [31:0]   entry = protection[dest];
      bit [127:0]  sids [3];
      bit [63:0]   adjacent;

      result.bytes = pkt;
      result.next_hop = entry[8:0];
      result.outcome = OUTCOME_UNSUPPORTED;
      result.packet_class = parse(pkt, result.insert_offset);

      // Protection entry and primary
      if (!entry[17])
        return result;
      if (live[entry[8:0]]) begin
        result.outcome = OUTCOME_PRIMARY;
        return result;
      end
      if (result.packet_class == CLASS_UNSUPPORTED)
        return result;

      // Repair list, ended by the first zero SID
      sids = repair[epoch][entry[16:9]];
      if (sids[0] == 0)
        result.sid_count = 0;
      else if (sids[1] == 0)
        result.sid_count = 1;
      else if (sids[2] == 0)
        result.sid_count = 2;
      else
        result.sid_count = 3;
      if (result.sid_count == 0)
        return result;

      // Adjacency of SID 1
      adjacent = adjacency[sids[0][87:80]];
      if (!adjacent[9])
        return result;

      result.outcome = OUTCOME_REPAIRED;
      result.next_hop = adjacent[8:0];
      result.egress_down = !live[adjacent[8:0]];
      rewrite(pkt, sids, result);
      return result;
    endfunction

  endclass

endpackage
