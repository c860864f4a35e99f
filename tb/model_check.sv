// Self-check of the reference model on hand-worked packets.
module model_check;
  import molokai_model_pkg::*;

  // ADDRESSES AND SIDS
  localparam bit [127:0] SOURCE      = 128'h2001_0DB8_0000_0000_0000_0000_0000_005C;
  localparam bit [127:0] DESTINATION = 128'h2001_0DB8_0000_0000_0000_0000_0000_00D1;
  localparam bit [127:0] SID1        = 128'hFC00_0001_002A_0000_0000_0000_0000_0011;  // adjacency key 2A
  localparam bit [127:0] SID2        = 128'hFC00_0002_003B_0000_0000_0000_0000_0022;  // key 3B
  localparam bit [127:0] SID3        = 128'hFC00_0003_004C_0000_0000_0000_0000_0033;  // key 4C

  // Next headers that are neither the SRH nor an upper-layer header
  localparam int EXTENSION [11] = '{0, 44, 50, 51, 59, 60, 135, 139, 140, 253, 254};

  molokai_model model;
  model_result  result;
  byte unsigned packet[$];
  string        case_name;
  int           passed;
  int           failed;

  // PACKET BUILDER
  // Bytes past the end of the packet are dropped.
  function automatic void put(int offset, byte unsigned values[$]);
    foreach (values[b])
      if (offset + b < packet.size())
        packet[offset + b] = values[b];
  endfunction

  function automatic void put_word(int offset, bit [127:0] word);
    for (int b = 0; b < 16; b++)
      put(offset + b, '{word[127 - 8 * b -: 8]});
  endfunction

  // Segment List[i] reads A0+i, zeros, E0+i, and every other byte q past the headers reads q.
  function automatic void build(bit vlan, int length, int next_header, int segments_left = 0, int last_entry = 0);
    int l3 = vlan ? 18 : 14;
    packet.delete();
    for (int q = 0; q < length; q++)
      packet.push_back(8'(q));
    put(0, '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02});
    if (vlan)
      put(12, '{8'h81, 8'h00, 8'h00, 8'h64});
    put(l3 - 2, '{8'h86, 8'hDD});
    put(l3, '{8'h60, 8'h00, 8'h00, 8'h00});
    put(l3 + 4, '{8'((length - l3 - 40) >> 8), 8'(length - l3 - 40), 8'(next_header), 8'h40});
    put_word(l3 + 8, SOURCE);
    put_word(l3 + 24, DESTINATION);
    if (next_header == 43) begin
      put(l3 + 40, '{8'd17, 8'(2 * (last_entry + 1)), 8'd4, 8'(segments_left), 8'(last_entry), 8'h00, 8'h00, 8'h00});
      for (int i = 0; i <= last_entry; i++)
        put_word(l3 + 48 + 16 * i, {8'(8'hA0 + i), 112'h0, 8'(8'hE0 + i)});
    end
  endfunction

  // CHECKS
  function automatic void run(string name, bit [10:0] dest);
    case_name = name;
    result = model.process(packet, dest);
  endfunction

  function automatic void tally(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", case_name, what);
    end
  endfunction

  function automatic void expect_decision(outcome_t outcome, int next_hop, packet_class_t packet_class,
                                          int insert_offset, int growth, int sid_count, bit egress_down, bit truncated);
    tally(result.outcome == outcome, $sformatf("outcome %s", result.outcome.name()));
    tally(result.next_hop == 9'(next_hop), $sformatf("next hop %0d", result.next_hop));
    tally(result.packet_class == packet_class, $sformatf("class %s", result.packet_class.name()));
    tally(result.insert_offset == insert_offset, $sformatf("insertion offset %0d", result.insert_offset));
    tally(result.growth == growth, $sformatf("growth %0d", result.growth));
    tally(result.sid_count == sid_count, $sformatf("SID count %0d", result.sid_count));
    tally(result.egress_down == egress_down, $sformatf("egress down %0b", result.egress_down));
    tally(result.truncated == truncated, $sformatf("truncated %0b", result.truncated));
  endfunction

  function automatic void expect_length(int length);
    tally(result.bytes.size() == length, $sformatf("length %0d, expected %0d", result.bytes.size(), length));
  endfunction

  function automatic void expect_bytes(int offset, byte unsigned values[$]);
    byte unsigned seen[$];
    for (int q = offset; q < offset + values.size() && q < result.bytes.size(); q++)
      seen.push_back(result.bytes[q]);
    tally(seen == values, $sformatf("bytes from %0d are %p, expected %p", offset, seen, values));
  endfunction

  function automatic void expect_word(int offset, bit [127:0] word);
    bit ok = offset + 16 <= result.bytes.size();
    for (int b = 0; ok && b < 16; b++)
      ok = result.bytes[offset + b] == word[127 - 8 * b -: 8];
    tally(ok, $sformatf("bytes %0d to %0d are not %h", offset, offset + 15, word));
  endfunction

  // Output byte q equals input byte q - shift for q from first to last.
  function automatic void expect_copy(int first, int last, int shift);
    bit ok = last < result.bytes.size() && last - shift < packet.size();
    for (int q = first; ok && q <= last; q++)
      ok = result.bytes[q] == packet[q - shift];
    tally(ok, $sformatf("bytes %0d to %0d are not input bytes %0d to %0d", first, last, first - shift, last - shift));
  endfunction

  function automatic void expect_unchanged();
    expect_length(packet.size());
    expect_copy(0, packet.size() - 1, 0);
  endfunction

  // Unsupported by parsing, with the primary down and a usable repair list
  function automatic void expect_parse_unsupported(string name);
    run(name, 11'h101);
    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
    expect_unchanged();
  endfunction

  initial begin
    int insert_offset;

    // TABLES
    model = new();
    model.protection[11'h001] = 32'h0002_020A;  // primary 10, list 1
    model.protection[11'h101] = 32'hFFFE_0214;  // primary 20, list 1, stored bits set
    model.protection[11'h102] = 32'h0002_0414;  // primary 20, list 2
    model.protection[11'h103] = 32'h0002_0614;
    model.protection[11'h104] = 32'h0002_0814;
    model.protection[11'h105] = 32'h0002_0A14;
    model.protection[11'h106] = 32'h0002_0C14;
    model.protection[11'h107] = 32'h0002_0E14;
    model.protection[11'h7FF] = 32'hABC0_03F5;  // invalid, primary 501, list 1
    model.adjacency[8'h2A] = 64'hFFFF_FFFF_FFFF_FE1E;  // hop 30, stored bits set
    model.adjacency[8'h3B] = 64'h0000_0000_0000_021F;  // hop 31
    model.adjacency[8'h4C] = 64'h0000_0000_0000_01FF;  // invalid
    model.repair[0][1] = '{SID1, 0, 0};
    model.repair[0][2] = '{SID1, SID2, 0};
    model.repair[0][3] = '{SID1, SID2, SID3};
    model.repair[0][4] = '{0, SID2, SID3};
    model.repair[0][5] = '{SID1, 0, SID3};
    model.repair[0][6] = '{SID2, 0, 0};
    model.repair[0][7] = '{SID3, 0, 0};
    model.repair[1][1] = '{SID2, SID1, 0};
    model.apply_event(20, 0);
    model.apply_event(31, 0);

    // PRIMARY
    build(0, 200, 43, 1, 1);
    run("primary up", 11'h001);
    expect_decision(OUTCOME_PRIMARY, 10, CLASS_SRH, 94, 0, 0, 0, 0);
    expect_unchanged();

    build(0, 100, 43, 0, 0);
    put(56, '{8'h03});
    run("primary up, unsupported packet", 11'h001);
    expect_decision(OUTCOME_PRIMARY, 10, CLASS_UNSUPPORTED, -1, 0, 0, 0, 0);
    expect_unchanged();

    model.apply_event(20, 1);
    build(0, 120, 43, 0, 0);
    run("primary back up", 11'h101);
    expect_decision(OUTCOME_PRIMARY, 20, CLASS_SRH, 78, 0, 0, 0, 0);
    expect_unchanged();
    model.apply_event(20, 0);

    // SRH
    build(0, 120, 43, 0, 0);
    run("SRH, k 1, untagged, insertion at 78", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(136);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h52});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h04});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h01, 8'h01});
    expect_copy(59, 77, 0);
    expect_bytes(77, '{8'hE0});
    expect_word(78, SID1);
    expect_bytes(94, '{8'h4E});
    expect_copy(94, 135, 16);
    expect_bytes(135, '{8'h77});

    build(1, 180, 43, 2, 3);
    run("SRH, k 1, tagged, insertion at 114", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 114, 16, 1, 0, 0);
    expect_length(196);
    expect_bytes(12, '{8'h81, 8'h00, 8'h00, 8'h64, 8'h86, 8'hDD});
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h00, 8'h8A});
    expect_copy(24, 41, 0);
    expect_word(42, SID1);
    expect_copy(58, 58, 0);
    expect_bytes(59, '{8'h0A});
    expect_copy(60, 60, 0);
    expect_bytes(61, '{8'h03, 8'h04});
    expect_copy(63, 113, 0);
    expect_bytes(113, '{8'hE2});
    expect_word(114, SID1);
    expect_bytes(130, '{8'hA3});
    expect_bytes(146, '{8'h82});
    expect_copy(130, 195, 16);
    expect_bytes(195, '{8'hB3});

    build(0, 130, 43, 2, 2);
    run("SRH, k 2, untagged, insertion at 110", 11'h102);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 110, 32, 2, 0, 0);
    expect_length(162);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h6C});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h0A});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h04, 8'h04});
    expect_copy(59, 109, 0);
    expect_bytes(109, '{8'hE2});
    expect_word(110, SID2);
    expect_word(126, SID1);
    expect_bytes(142, '{8'h6E});
    expect_copy(142, 161, 32);
    expect_bytes(161, '{8'h81});

    build(1, 300, 43, 1, 2);
    run("SRH, k 2, tagged, insertion at 98", 11'h102);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 98, 32, 2, 0, 0);
    expect_length(332);
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h01, 8'h12});
    expect_copy(24, 41, 0);
    expect_word(42, SID1);
    expect_copy(58, 58, 0);
    expect_bytes(59, '{8'h0A});
    expect_copy(60, 60, 0);
    expect_bytes(61, '{8'h03, 8'h04});
    expect_copy(63, 97, 0);
    expect_bytes(97, '{8'hE1});
    expect_word(98, SID2);
    expect_word(114, SID1);
    expect_bytes(130, '{8'hA2});
    expect_bytes(145, '{8'hE2, 8'h72});
    expect_copy(130, 331, 32);
    expect_bytes(331, '{8'h2B});

    build(0, 400, 43, 4, 5);
    run("SRH, k 3, untagged, insertion at 142", 11'h103);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 142, 48, 3, 0, 0);
    expect_length(448);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h01, 8'h8A});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h12});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h07, 8'h08});
    expect_copy(59, 141, 0);
    expect_bytes(141, '{8'hE4});
    expect_word(142, SID3);
    expect_word(158, SID2);
    expect_word(174, SID1);
    expect_bytes(190, '{8'hA5});
    expect_bytes(206, '{8'h9E});
    expect_copy(190, 447, 48);
    expect_bytes(447, '{8'h8F});

    build(1, 600, 43, 6, 6);
    run("SRH, k 3, tagged, insertion at 178", 11'h103);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 178, 48, 3, 0, 0);
    expect_length(648);
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h02, 8'h4E});
    expect_copy(24, 41, 0);
    expect_word(42, SID1);
    expect_copy(58, 58, 0);
    expect_bytes(59, '{8'h14});
    expect_copy(60, 60, 0);
    expect_bytes(61, '{8'h09, 8'h09});
    expect_copy(63, 177, 0);
    expect_bytes(177, '{8'hE6});
    expect_word(178, SID3);
    expect_word(194, SID2);
    expect_word(210, SID1);
    expect_bytes(226, '{8'hB2});
    expect_copy(226, 647, 48);
    expect_bytes(647, '{8'h57});

    build(0, 78, 43, 0, 0);
    run("SRH, packet ends at the insertion point", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(94);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h28});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_bytes(55, '{8'h04});
    expect_bytes(57, '{8'h01, 8'h01});
    expect_copy(59, 77, 0);
    expect_bytes(77, '{8'hE0});
    expect_word(78, SID1);

    // REDUCED SRH
    build(0, 100, 43, 1, 0);
    run("reduced, k 1, untagged, insertion at 78", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_REDUCED, 78, 32, 1, 0, 0);
    expect_length(132);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h4E});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h06});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h02, 8'h02});
    expect_copy(59, 77, 0);
    expect_bytes(77, '{8'hE0});
    expect_word(78, DESTINATION);
    expect_word(94, SID1);
    expect_bytes(110, '{8'h4E});
    expect_copy(110, 131, 32);
    expect_bytes(131, '{8'h63});

    build(1, 200, 43, 2, 1);
    run("reduced, k 2, tagged, insertion at 98", 11'h102);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_REDUCED, 98, 48, 2, 0, 0);
    expect_length(248);
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h00, 8'hBE});
    expect_copy(24, 41, 0);
    expect_word(42, SID1);
    expect_copy(58, 58, 0);
    expect_bytes(59, '{8'h0A});
    expect_copy(60, 60, 0);
    expect_bytes(61, '{8'h04, 8'h04});
    expect_copy(63, 97, 0);
    expect_bytes(97, '{8'hE1});
    expect_word(98, DESTINATION);
    expect_word(114, SID2);
    expect_word(130, SID1);
    expect_bytes(146, '{8'h62});
    expect_copy(146, 247, 48);
    expect_bytes(247, '{8'hC7});

    build(0, 140, 43, 4, 3);
    run("reduced, k 2, untagged, insertion at 126 across the beat boundary", 11'h102);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_REDUCED, 126, 48, 2, 0, 0);
    expect_length(188);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h86});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_bytes(55, '{8'h0E});
    expect_bytes(57, '{8'h06, 8'h06});
    expect_copy(59, 125, 0);
    expect_bytes(125, '{8'hE3});
    expect_word(126, DESTINATION);
    expect_word(142, SID2);
    expect_word(158, SID1);
    expect_bytes(174, '{8'h7E});
    expect_copy(174, 187, 48);
    expect_bytes(187, '{8'h8B});

    build(0, 256, 43, 5, 4);
    run("reduced, k 3, Last Entry 4, Segments Left 5, insertion at 142", 11'h103);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_REDUCED, 142, 64, 3, 0, 0);
    expect_length(320);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h01, 8'h0A});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h12});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h08, 8'h08});
    expect_copy(59, 141, 0);
    expect_bytes(141, '{8'hE4});
    expect_word(142, DESTINATION);
    expect_word(158, SID3);
    expect_word(174, SID2);
    expect_word(190, SID1);
    expect_bytes(206, '{8'h8E});
    expect_copy(206, 319, 64);
    expect_bytes(319, '{8'hFF});

    // NEW SRH
    build(0, 80, 6);
    run("new SRH, k 1, untagged, insertion at 54", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_NEW, 54, 24, 1, 0, 0);
    expect_length(104);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h32, 8'h2B});
    expect_copy(21, 37, 0);
    expect_word(38, SID1);
    expect_bytes(54, '{8'h06, 8'h02, 8'h04, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_word(62, DESTINATION);
    expect_bytes(78, '{8'h36});
    expect_copy(78, 103, 24);
    expect_bytes(103, '{8'h4F});

    build(1, 64, 17);
    run("new SRH, k 2, tagged, one beat grows to two", 11'h102);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_NEW, 58, 40, 2, 0, 0);
    expect_length(104);
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h00, 8'h2E, 8'h2B});
    expect_copy(25, 41, 0);
    expect_word(42, SID1);
    expect_bytes(58, '{8'h11, 8'h04, 8'h04, 8'h02, 8'h01, 8'h00, 8'h00, 8'h00});
    expect_word(66, DESTINATION);
    expect_word(82, SID2);
    expect_bytes(98, '{8'h3A});
    expect_copy(98, 103, 40);
    expect_bytes(103, '{8'h3F});

    build(0, 54, 58);
    run("new SRH, k 3, packet ends at the insertion point", 11'h103);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_NEW, 54, 56, 3, 0, 0);
    expect_length(110);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h38, 8'h2B});
    expect_copy(21, 37, 0);
    expect_word(38, SID1);
    expect_bytes(54, '{8'h3A, 8'h06, 8'h04, 8'h03, 8'h02, 8'h00, 8'h00, 8'h00});
    expect_word(62, DESTINATION);
    expect_word(78, SID3);
    expect_word(94, SID2);

    // TRUNCATED PACKETS
    build(0, 100, 43, 3, 3);
    put(18, '{8'h00, 8'h64});
    run("truncated, insertion at 126 past the end at 100", 11'h103);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 126, 0, 3, 0, 1);
    expect_length(100);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'h94});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_copy(54, 54, 0);
    expect_bytes(55, '{8'h0E});
    expect_copy(56, 56, 0);
    expect_bytes(57, '{8'h06, 8'h06});
    expect_copy(59, 99, 0);
    expect_bytes(94, '{8'hA2, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});

    build(0, 62, 43, 0, 0);
    put(18, '{8'h00, 8'hC8});
    run("truncated, untagged SRH header just inside one beat", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 0, 1, 0, 1);
    expect_length(62);
    expect_copy(0, 17, 0);
    expect_bytes(18, '{8'h00, 8'hD8});
    expect_copy(20, 37, 0);
    expect_word(38, SID1);
    expect_bytes(54, '{8'h11, 8'h04, 8'h04, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00});

    build(1, 65, 43, 0, 0);
    put(22, '{8'h00, 8'hC8});
    run("truncated, tagged SRH of a two-beat packet", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 82, 0, 1, 0, 1);
    expect_length(65);
    expect_copy(0, 21, 0);
    expect_bytes(22, '{8'h00, 8'hD8});
    expect_copy(24, 41, 0);
    expect_word(42, SID1);
    expect_bytes(58, '{8'h11, 8'h04, 8'h04, 8'h01, 8'h01, 8'h00, 8'h00});

    // REPAIR PATH
    build(0, 120, 43, 0, 0);
    run("egress next hop down", 11'h106);
    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 78, 16, 1, 1, 0);
    expect_length(136);
    expect_bytes(18, '{8'h00, 8'h52});
    expect_word(38, SID2);
    expect_bytes(57, '{8'h01, 8'h01});
    expect_word(78, SID2);
    expect_bytes(94, '{8'h4E});

    run("list ends at the first zero SID", 11'h105);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(136);
    expect_word(78, SID1);
    expect_bytes(94, '{8'h4E});

    model.epoch = 1'b1;
    run("active epoch 1", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 31, CLASS_SRH, 78, 32, 2, 1, 0);
    expect_length(152);
    expect_bytes(18, '{8'h00, 8'h62});
    expect_word(38, SID2);
    expect_bytes(55, '{8'h06});
    expect_bytes(57, '{8'h02, 8'h02});
    expect_bytes(77, '{8'hE0});
    expect_word(78, SID1);
    expect_word(94, SID2);
    expect_bytes(110, '{8'h4E});
    model.epoch = 1'b0;

    // UNSUPPORTED BY LOOKUP
    run("invalid protection entry", 11'h7FF);
    expect_decision(OUTCOME_UNSUPPORTED, 501, CLASS_SRH, 78, 0, 0, 0, 0);
    expect_unchanged();

    run("empty repair list", 11'h104);
    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 0, 0, 0);
    expect_unchanged();

    run("invalid adjacency entry", 11'h107);
    expect_decision(OUTCOME_UNSUPPORTED, 20, CLASS_SRH, 78, 0, 1, 0, 0);
    expect_unchanged();

    // UNSUPPORTED BY PARSING
    build(0, 120, 43, 0, 0);
    put(12, '{8'h88, 8'hA8});
    expect_parse_unsupported("outer ethertype 88A8");

    build(1, 120, 43, 0, 0);
    put(16, '{8'h81, 8'h00});
    expect_parse_unsupported("second tag 8100");

    build(1, 120, 43, 0, 0);
    put(16, '{8'h88, 8'hA8});
    expect_parse_unsupported("second tag 88A8");

    build(0, 120, 6);
    put(12, '{8'h08, 8'h00});
    expect_parse_unsupported("IPv4 ethertype");

    build(1, 120, 6);
    put(18, '{8'h45});
    expect_parse_unsupported("IP version 4 under IPv6 ethertype");

    build(0, 120, 6);
    put(14, '{8'h70});
    expect_parse_unsupported("IP version 7");

    build(0, 120, 43, 0, 0);
    put(56, '{8'h03});
    expect_parse_unsupported("routing type 3");

    build(0, 250, 43, 0, 7);
    expect_parse_unsupported("Last Entry 7");

    build(0, 120, 43, 0, 2);
    put(55, '{8'h05});
    expect_parse_unsupported("Hdr Ext Len below the segment list");

    build(0, 120, 43, 3, 1);
    expect_parse_unsupported("Segments Left above Last Entry plus 1");

    foreach (EXTENSION[i]) begin
      build(0, 120, EXTENSION[i]);
      expect_parse_unsupported($sformatf("next header %0d", EXTENSION[i]));
    end

    build(0, 53, 6);
    put(18, '{8'h00, 8'h10});
    expect_parse_unsupported("untagged IPv6 header cut at 53");

    build(1, 57, 6);
    put(22, '{8'h00, 8'h10});
    expect_parse_unsupported("tagged IPv6 header cut at 57");

    build(0, 58, 43, 0, 0);
    put(18, '{8'h00, 8'hC8});
    expect_parse_unsupported("untagged SRH header cut at 58, before Last Entry");

    build(1, 62, 43, 0, 0);
    put(22, '{8'h00, 8'hC8});
    expect_parse_unsupported("tagged SRH header cut at 62, before Last Entry");

    build(0, 120, 43, 0, 0);
    put(18, '{8'h00, 8'h17});
    expect_parse_unsupported("insertion point past the IPv6 packet");

    build(0, 120, 43, 0, 0);
    put(18, '{8'hFF, 8'hC0});
    expect_parse_unsupported("SRH payload length 65472");

    build(0, 120, 6);
    put(18, '{8'hFF, 8'hC0});
    expect_parse_unsupported("upper-layer payload length 65472");

    build(0, 120, 43, 0, 0);
    put(55, '{8'hF8});
    expect_parse_unsupported("Hdr Ext Len 248");

    // LIMITS JUST MET
    build(0, 120, 43, 0, 0);
    put(18, '{8'h00, 8'h18});
    run("insertion point at the end of the IPv6 packet", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(136);
    expect_bytes(18, '{8'h00, 8'h28});
    expect_word(78, SID1);
    expect_bytes(94, '{8'h4E});

    build(0, 120, 43, 0, 0);
    put(18, '{8'hFF, 8'hBF});
    run("payload length 65471", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(136);
    expect_bytes(18, '{8'hFF, 8'hCF});

    build(0, 120, 43, 0, 0);
    put(55, '{8'hF7});
    run("Hdr Ext Len 247", 11'h101);
    expect_decision(OUTCOME_REPAIRED, 30, CLASS_SRH, 78, 16, 1, 0, 0);
    expect_length(136);
    expect_bytes(55, '{8'hF9, 8'h04, 8'h01, 8'h01});

    build(1, 250, 43, 7, 6);
    case_name = "parse of a tagged reduced SRH, Last Entry 6";
    tally(model.parse(packet, insert_offset) == CLASS_REDUCED, "class");
    tally(insert_offset == 178, $sformatf("insertion offset %0d", insert_offset));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reference model self-check failed");
    $finish;
  end

endmodule
