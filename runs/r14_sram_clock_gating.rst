R14: SRAM clock gates on the frozen base, and the late changes made again
=========================================================================

Commit 48a2180, ``make gds views eco metal_eco``, then ``signoff run --record`` on the three
configurations and the own checks on the three layouts. Release 1.3 gates each SRAM macro's clock with its
chip enable (section SRAM clock gating of the specification), for power, and makes the punt change and the
reason 2 change again on that base. The release 1.3 commit of the gated wrappers, 4778503, is the new
frozen base. ``tb/`` and the model stay as released, and the testbench passes unchanged on the three
designs. The verdicts were SIGNOFF PASS on ``molokai`` (28
checks), ``molokai_eco`` (29) and ``molokai_metal_eco`` (29), each writing its figures to
``runs/signoff.csv``, and every own check passed on the three layouts (21 steps), the SRAM gate checks and
their fault included.

::

  PASS  goals        5 of 5 items passed, 0 s
  power_mw: 57.695 (at most 62)
  SIGNOFF PASS molokai: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS molokai_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS molokai_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power
-----

The macros' clock-pin energy fell from 40.35 mW to 0.26 mW, as the specification derives from the
workload's enable duty. The block draws 57.7 mW on the workload at SS against 97.9 mW in release 1.2 (run
R13), under the goal of 62 mW. The figures are estimates of the kit's macro model, which charges a clock
edge with the macro disabled. A compiled SRAM that gates its clock inside on chip enable would save most of
this by itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class (mW)
     - 1.2 (R13)
     - 1.3
     - change
   * - macros
     - 71.90
     - 31.80
     - -40.10
   * - of which clock pins
     - 40.35
     - 0.26
     - -40.09
   * - sequential
     - 16.80
     - 16.74
     - -0.06
   * - clock network
     - 5.64
     - 5.57
     - -0.07
   * - combinational
     - 3.57
     - 3.60
     - +0.03
   * - total
     - 97.91
     - 57.70
     - -40.21

Leakage is 2.44 mW in both, inside the classes. The macros' 31.80 mW are the fixed estimates (29.6 mW),
their leakage (1.93 mW), their clock pins (0.26 mW) and their pins' switching (0.01 mW). The punt and metal
databases draw 57.8 mW each.

The project's gate check (``check_sram_gates``) counts each macro's clock pulses on the RTL's workload run
(26,148 cycles) and finds them equal to its reads and writes: 107 to 192 pulses for each protection bank,
313 for the adjacency macro, 289 to 293 for the active repair epoch and 10 to 14 for the shadow epoch. On
the copy with the protection banks' enable tied high, the locked testbench passes and the check fails,
naming those eight wrappers.

Clock arrivals at the macros
----------------------------

Each gate is placed among the eight registers nearest its macro's clock pin after global placement, hung
on a tap of the free tree in the tree stage and sized again on the global routes, for the macro's clock
budget of release 1.2's routed arrival (section Clock of the specification). Eight trials led there, each
measured with the own clock tree check on the routed layout at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - trial
     - macro pins against 1.2
     - registers (skew)
   * - a. the RTL's ICGx2 at the macro pin, hung where release 1.2's macro buffer hung
     - +36.1 to +57.8 ps
     - 224.1 to 260.7 ps (36.6)
   * - b. at the macro pin, tap (four levels of one branch) and size matched to a buffer of 1.2's kind,
       on placement estimates
     - -0.6 to +62.3 ps
     - 232.9 to 292.4 ps (59.5)
   * - c. among the nearest registers, otherwise as b
     - -4.0 to +34.3 ps
     - 228.0 to 271.6 ps (43.6)
   * - d. as c with the wide sizes and the sharpest edge within 5 ps
     - -26.7 to +9.0 ps
     - 222.2 to 268.6 ps (46.4)
   * - e. as d, then sized again on the global routes for 1.2's arrival
     - -19.9 to +1.3 ps
     - 222.2 to 272.0 ps (49.8)
   * - f. 1.2's arrival plus the estimates' lateness (18 ps placed, 16 ps routed) at both stages
     - -6.7 to +15.2 ps
     - 221.9 to 268.4 ps (46.5)
   * - g. as f, with taps from the four nearest leaf branches
     - -6.5 to +5.5 ps
     - 221.3 to 289.4 ps (68.1)
   * - h. as g, with taps only up to two levels above a leaf buffer and only while their driver slows by
       6 ps or less (used)
     - -6.4 to +7.3 ps
     - 221.6 to 263.4 ps (41.8)

In a, the ICGx2 drove the macro's 25 fF clock pin in 90 to 99 ps with a slew of 157 ps, where the buffer
took about 40 ps. In b, the long wires from the upper tree levels to gates at the macro pins loaded those
levels. From d on, the tree stage's placement estimates read a macro's clock 9 to 27 ps late, and the global
route's 10 to 19 ps late, against the routed extraction, so a gate matched on either came early once
routed, and a buffer of 1.2's kind on this tree did not give 1.2's arrivals either. In f the taps of one
branch were too coarse for three protection banks. In g, two far repair gates hung on a BUFx4 two levels
above the egress registers slowed it by over 20 ps, and those registers came to 288.7 ps. The used rule h
keeps every macro pin within 7.3 ps of its release 1.2 arrival:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - macro clock pin
     - 1.2 (ps)
     - 1.3 (ps)
     - change
   * - ``u_adjacency.u_adjacency.u_macro``
     - 214.7
     - 220.9
     - +6.2
   * - ``u_protection.u_prot_bank[0].u_macro``
     - 247.3
     - 241.3
     - -6.0
   * - ``u_protection.u_prot_bank[1].u_macro``
     - 247.4
     - 241.0
     - -6.4
   * - ``u_protection.u_prot_bank[2].u_macro``
     - 239.8
     - 238.1
     - -1.7
   * - ``u_protection.u_prot_bank[3].u_macro``
     - 239.7
     - 237.9
     - -1.8
   * - ``u_protection.u_prot_bank[4].u_macro``
     - 242.4
     - 249.2
     - +6.8
   * - ``u_protection.u_prot_bank[5].u_macro``
     - 241.7
     - 249.0
     - +7.3
   * - ``u_protection.u_prot_bank[6].u_macro``
     - 236.9
     - 231.8
     - -5.1
   * - ``u_protection.u_prot_bank[7].u_macro``
     - 234.1
     - 231.9
     - -2.2
   * - ``u_repair.u_repair_epoch0[0].u_macro``
     - 231.4
     - 230.1
     - -1.3
   * - ``u_repair.u_repair_epoch0[1].u_macro``
     - 243.5
     - 241.3
     - -2.2
   * - ``u_repair.u_repair_epoch0[2].u_macro``
     - 240.8
     - 245.4
     - +4.6
   * - ``u_repair.u_repair_epoch1[0].u_macro``
     - 233.4
     - 228.6
     - -4.8
   * - ``u_repair.u_repair_epoch1[1].u_macro``
     - 245.9
     - 243.1
     - -2.8
   * - ``u_repair.u_repair_epoch1[2].u_macro``
     - 239.8
     - 245.0
     - +5.2

The own clock tree check gives, at SS on the routed layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2 (R13)
     - 1.3
   * - registers
     - 221.8 to 260.3 ps, skew 38.5 ps
     - 221.6 to 263.4 ps, skew 41.8 ps
   * - SRAM clock pins
     - 214.7 to 247.4 ps, skew 32.7 ps
     - 220.9 to 249.2 ps, skew 28.3 ps
   * - insertion, skew with the SRAM pins
     - 260.3 ps, 45.6 ps
     - 263.4 ps, 42.5 ps

Hold cells by endpoint class, at FF on the routed layout (``make hold_cells``), and the worst SRAM paths on
sign-off's extraction (``make sram_paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2 (R13)
     - 1.3
   * - hold cells at SRAM inputs
     - 354
     - 149
   * - hold cells at port registers, scan inputs, other registers
     - 912, 25, 1,382
     - 845, 26, 852
   * - worst SRAM read at SS
     - +381.4 ps (bank 4 into ``s3_entry[4]``)
     - +342.2 ps (the same path)
   * - worst setup into a macro at SS
     - +225.1 ps
     - +232.3 ps
   * - worst chip enable at SS
     - +307.2 ps (adjacency)
     - +280.9 ps (adjacency)
   * - worst gate enable at SS
     - no gate
     - +229.9 ps (adjacency gate)
   * - worst hold into a macro at FF
     - +7.7 ps
     - +13.0 ps

The gate enables are timed to the gates' own clock pins, about one tree level early, and keep over 229 ps.

A fault that sign-off found
---------------------------

The first full sign-off of trial g failed its equivalence check: 18 registers' next states differed from the
synthesized netlist (``u_rewrite_control.packet_block[5]`` and every 32nd bit above it, and two
``patched_data`` bits). The placed layout passed and the tree stage's did not, with or without timing
repair. The scan restitch walked back from scan output 15 through the port buffer and through a slew
buffer that placement's repair had put between the old chain's last flop (``u_lookup.s9_sids[77]``) and
some of its functional loads, and moved that buffer's input to the new chain's end, which moved those loads
too. A run with the setup repair kept from rebuilding logic failed the same way. The walk now stops at a
buffer whose input also feeds logic (commit e562705), and equivalence passes on every layout since.

Late changes
------------

The punt change's ECO script, unchanged but for its configuration's two removed buffers' names, added 39
cells, removed 2 and routed 68 nets again (at most 54 and 162). The reason 2 change in metal used 58
spares (10 flops, 2 hold pads) with no cell added, removed, moved or resized. Sign-off's frozen check counted 76 nets rerouted for the punt change and 129 for the metal change, and
0 changes to ports, pins, pin order, outline and placement on both, and to the base layers on the metal
change. The metal hold stage found no patch end under its margin, so no spare hold cell was used (release
1.2 used two). Spares used: 10 ``SDFHx1``, 21 ``INVx1``, 8 ``BUFx2``, 10 ``NAND2x1``, 7 ``NOR2x1`` and 2
``OAI22x1``, 1,523 left free.

Sign-off
--------

Figures are sign-off's unless the row says otherwise. Hold cells come from ``make hold_cells`` on each
routed layout at FF, and placed design cells from the layout's routed summary.

Frozen block (``molokai``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.2 (R13)
     - 1.3
   * - power, total (mW)
     - 97.9
     - 57.7
   * - power, macros (mW)
     - 71.90
     - 31.80
   * - power, clock network (mW)
     - 5.64
     - 5.57
   * - power, sequential (mW)
     - 16.80
     - 16.74
   * - power, combinational (mW)
     - 3.57
     - 3.60
   * - power, leakage, in the classes above (mW)
     - 2.44
     - 2.44
   * - setup, func, SS / TT / FF (ps)
     - +89.8 / +221.9 / +291.3
     - +132.6 / +249.9 / +304.9
   * - hold, func, SS / TT / FF (ps)
     - +26.4 / +15.0 / +7.6
     - +23.3 / +15.1 / +7.2
   * - setup, shift, SS / TT / FF (ps)
     - +701.0 / +784.8 / +829.8
     - +688.6 / +785.4 / +829.3
   * - hold, shift, SS / TT / FF (ps)
     - +26.4 / +15.0 / +7.6
     - +23.3 / +15.1 / +7.2
   * - hold cells: SRAM inputs, port registers, scan inputs, other registers, total
     - 354, 912, 25, 1,382, 2,673
     - 149, 845, 26, 852, 1,872
   * - placed design cells, spares apart
     - 53,936
     - 53,357
   * - cell area with the spares (um2)
     - 9,557.0
     - 9,523.6
   * - clock insertion (mean), skew, port skew (ps)
     - 217.0, 36.5, 25.6
     - 219.4, 36.9, 25.9
   * - wire length (um)
     - 499,602
     - 507,431
   * - static IR drop, worse rail
     - 0.66%
     - 0.59%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Punt change (``molokai_eco``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.2 (R13)
     - 1.3
   * - power, total (mW)
     - 98.0
     - 57.8
   * - power, macros (mW)
     - 71.90
     - 31.80
   * - power, clock network (mW)
     - 5.65
     - 5.57
   * - power, sequential (mW)
     - 16.85
     - 16.79
   * - power, combinational (mW)
     - 3.59
     - 3.62
   * - power, leakage, in the classes above (mW)
     - 2.44
     - 2.44
   * - setup, func, SS / TT / FF (ps)
     - +88.1 / +220.8 / +291.0
     - +132.2 / +249.1 / +305.0
   * - hold, func, SS / TT / FF (ps)
     - +26.4 / +15.0 / +7.6
     - +23.3 / +15.1 / +7.3
   * - setup, shift, SS / TT / FF (ps)
     - +701.0 / +784.7 / +830.2
     - +688.6 / +785.4 / +829.4
   * - hold, shift, SS / TT / FF (ps)
     - +26.4 / +15.0 / +7.6
     - +23.3 / +15.1 / +7.3
   * - hold cells: SRAM inputs, port registers, scan inputs, other registers, total
     - 354, 912, 25, 1,383, 2,674
     - 149, 845, 26, 853, 1,873
   * - placed design cells, spares apart
     - 53,975
     - 53,394
   * - cell area with the spares (um2)
     - 9,562.0
     - 9,528.5
   * - clock insertion (mean), skew, port skew (ps)
     - 217.0, 36.5, 25.6
     - 219.4, 36.9, 26.0
   * - wire length (um)
     - 500,429
     - 508,231
   * - static IR drop, worse rail
     - 0.66%
     - 0.59%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Reason 2 change in metal (``molokai_metal_eco``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.2 (R13)
     - 1.3
   * - power, total (mW)
     - 98.0
     - 57.8
   * - power, macros (mW)
     - 71.90
     - 31.80
   * - power, clock network (mW)
     - 5.65
     - 5.58
   * - power, sequential (mW)
     - 16.86
     - 16.79
   * - power, combinational (mW)
     - 3.60
     - 3.62
   * - power, leakage, in the classes above (mW)
     - 2.44
     - 2.44
   * - setup, func, SS / TT / FF (ps)
     - +85.9 / +219.5 / +289.5
     - +131.4 / +247.3 / +304.9
   * - hold, func, SS / TT / FF (ps)
     - +26.9 / +15.0 / +7.6
     - +24.7 / +15.1 / +7.3
   * - setup, shift, SS / TT / FF (ps)
     - +701.0 / +784.7 / +829.7
     - +688.6 / +785.4 / +829.3
   * - hold, shift, SS / TT / FF (ps)
     - +26.9 / +15.0 / +7.6
     - +24.7 / +15.1 / +7.3
   * - hold cells: SRAM inputs, port registers, scan inputs, other registers, total
     - 354, 912, 25, 1,383, 2,674
     - 149, 845, 26, 853, 1,873
   * - placed design cells, spares apart
     - 53,975 and 58 used spares
     - 53,394 and 58 used spares
   * - cell area with the spares (um2)
     - 9,562.0
     - 9,528.5
   * - clock insertion (mean), skew, port skew (ps)
     - 217.0, 36.5, 25.6
     - 219.5, 36.5, 26.1
   * - wire length (um)
     - 501,888
     - 509,586
   * - static IR drop, worse rail
     - 0.66%
     - 0.59%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The setup gain of 43 ps is not the gates': the worst paths still start at ``m_axis_tready``, now into the
egress head gate's enable (+132.6 ps), the read slot (+134.6 ps) and the skid's occupancy (+138.5 ps), which
this placement built with faster cells. The release 1.2 figures of ``molokai_eco`` and
``molokai_metal_eco`` in this table are R13's, as recorded.

What failed or went unchecked
-----------------------------

- Trials a to g missed the macro arrival target or spread the registers, as above. Trial g also met the
  scan restitch fault.
- The first sign-off of each configuration on this commit failed only its record check, whose figures
  were release 1.2's, until ``--record`` wrote them.
- The gate checks run on the RTL, not on a netlist, so the enable's timing to the gate's latch is left to
  sign-off's timing checks.
- The SRAM read path at SS lost 39 ps against 1.2 with the macro clock within 7 ps of it, from the
  placement of its logic. It keeps +342.2 ps.
- Two control mutants (104 and 105) survive, as in release 1.2, and no new survivor came with the gates.
