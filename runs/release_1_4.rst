R16: release 1.4
================

Commit 3591a58 is release 1.4. It adds tests for the rules of *Molokai-SRH ports and registers* that no
test reached: the primary check's and the recheck's windows with stalls, the reason 2 mark with the
primary check moved, counters read during traffic, the late resend after a core reset, the cycle of the
first ``s_axis_tready`` drop, and the rows of section Where requests meet that were reached on one side
only. The RTL, constraints, flow and late changes' RTL and model patches are those of release 1.3
(a584e0a), and no new test found a fault, so the three routed databases had to come out as 1.3's.

The testbench changes add cases and checks only. The frozen bench gains them in existing runs, and the
late changes gain three bench patches applied after their own (``eco/punt_windows_tb.patch``,
``eco/punt_resend_tb.patch`` and ``eco/no_repair_windows_tb.patch``). No run was added, since the metal
configuration already has the twelve that sign-off allows. The reference model is unchanged.

From a fresh clone of the commit, ``make signoff SIGNOFF_ARGS=--release`` built the three databases to
GDS with their views, ran the sign-off on the three configurations with the release bars, and ran the own
checks on the three layouts.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 28 steps passed, 0 failed, in 83 minutes
   * - ``signoff run signoff/molokai.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 29 checks; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/molokai_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/molokai_metal_eco.toml --release`` (in ``make signoff``)
     - SIGNOFF PASS with the release flag, 30 checks; not applicable: antenna, rebuilt, levels, faults
   * - own checks on the three layouts
     - all pass, as in release 1.3; the SRAM gate checks' stall run now counts 743,322 checks (513,462 in
       1.3), since ``test=stalls`` is longer
   * - CI dry run, ``.ci/run`` with an empty ``HOME`` on another clean clone of 3591a58
     - 11 steps passed, 0 failed, in 15.5 minutes beside the release run

Lines from the logs::

  SIGNOFF PASS molokai: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS molokai_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each configuration)
  PASS  lock         3 of 3 items passed, 0 s     (each configuration)
  28 passed, 0 failed
  ci exit 0 in 931 s

Against release 1.3
-------------------

The routed DEFs of the three databases are byte for byte those of release 1.3's release run (R15). Their
GDS files are equal to 1.3's record by record apart from the dates in the library and structure headers
(``scripts/gds_compare.py``, 12,466,326, 12,475,375 and 12,487,082 records; the script was seen to
fail on the frozen GDS against the punt GDS, at their first differing record). Of the sign-off figures (97
for the frozen block, 102 for each late change) only two differ: ``bench_min_cycles``, from 7,093 to
10,793 as ``test=back_to_back`` grew, and the RTL simulation's run time. Every figure of the README's
table therefore stands as R14 measured it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, release 1.3 and 1.4
     - frozen
     - punt
     - metal
   * - line coverage
     - 99.169%, 597 of 602, both
     - 99.174%, 600 of 605, both
     - 99.182%, 606 of 611, both
   * - branch coverage
     - 97.794%, 266 of 272, both
     - the same
     - the same
   * - mutants, all modules
     - 30 of 30 caught, both
     - the same
     - the same
   * - mutants, control logic
     - 18 of 20 caught, both (104, 105)
     - the same
     - the same
   * - simulated cycles, all runs
     - 291,069 and 318,620
     - 306,032 and 349,498
     - 318,200 and 377,441
   * - RTL simulation
     - 2.6 and 3.3 s
     - 2.4 and 3.1 s
     - 2.9 and 3.7 s

Coverage did not move: the new cases reach lines and branches that the other runs already reached, and
the five lines and six branches left are the same (the ring node's reset-time paths and one liveness
branch). The draw of mutants is the same, since the RTL is, and 104 and 105 survive the new cases too.

Window tests
------------

Each window test moves u out by a planned delay d with one stall source placed before the check or after
it, and takes one event on the target next hop at every cycle from one before the seen bound to one
after the not-seen bound, down and up in turn. An event in the seen region must decide the packet and
one in the not-seen region must not; a free one may go either way. A test fails when a region is empty
or u - c0 - 13 differs from d. The counts are equal in the three databases wherever a run is shared.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 12 12 12

   * - check, run
     - source and place, delays
     - tests
     - seen
     - free, of them seen
     - not seen
   * - primary check, ``test=events``
     - ``m_axis_tready`` low before, d = 1 to 6
     - 6
     - 24
     - 42, 42
     - 24
   * -
     - ``m_axis_tready`` low after, d = 1 to 6
     - 6
     - 24
     - 42, 0
     - 24
   * -
     - grown packets before, d = 1 to 4
     - 4
     - 16
     - 20, 20
     - 16
   * -
     - grown packets after, d = 1 to 6
     - 6
     - 24
     - 42, 0
     - 24
   * -
     - protection read bubble before, d = 1
     - 1
     - 8
     - 4, 4
     - 6
   * - recheck, ``test=punt`` (punt and metal)
     - ``m_axis_tready`` low before and after, d = 1 to 6
     - 12
     - 48
     - 84, 42
     - 48
   * -
     - grown packets before, d = 1 to 6
     - 6
     - 24
     - 42, 42
     - 24
   * -
     - grown packets after, d = 1 to 5
     - 5
     - 20
     - 30, 0
     - 20
   * -
     - adjacency read bubble before, d = 1
     - 1
     - 8
     - 4, 4
     - 6
   * - reason 2 mark, ``test=no_repair`` (metal), empty list
     - as the primary check above
     - 23
     - 96
     - 150, 66
     - 94
   * -
     - invalid adjacency entry: each source before and after, d = 3
     - 4
     - 16
     - 24, 12
     - 16

In every test each seen and not-seen event gave the outcome its bound requires: REPAIRED against PRIMARY
for the primary check, PUNTED against REPAIRED for the recheck, and UNSUPPORTED with reason 2 against
PRIMARY for the mark. The free events show where the stalls fell: every free event was seen when the
stalls came before the check and none when they came after.

Other new cases
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it printed
   * - ``test=backpressure``
     - first stall from an empty skid: grown packets taken from cycle 10270, ``s_axis_tready`` first low
       in 10285 (expected 10285), 2 grown packets passed; in a steady stream: taken from 10356, low in
       10370 (expected 10370), 1 passed
   * - ``test=stalls``
     - 27 ring reads of the counters over 821 packets, 26 with packets in flight, counters 4 and 2 rising
       5 times each; at rest 1871 934 937 0 206 103 33. Ring reads under a lookup every cycle: word 9
       sent at 18525 and 18805, ``s_axis_tready`` low in 2 cycles, 18575 and 18855; under a lookup every
       other cycle, none
   * - ``test=tables``
     - protection write: word 9 at 29725, DONE at 29782, last old packet out at 29723, first new one
       taken at 29783; adjacency write and epoch flip likewise, 2 cycles before word 9 and 1 after DONE
   * - ``test=back_to_back``
     - READ frames claimed from 6.2 ns before to 3.8 ns after the fall of ``rst_n``: ACCEPTED, then
       FAILED; from 8.8 ns on: CORE_RESET. RESULT frames right behind a READ: PENDING at 0 and 2 ring
       cycles, DONE from 4
   * - ``test=ring_reset``
     - a WRITE cut inside its frame by a ring reset leaves the entry at its old value
   * - ``test=punt`` (punt and metal)
     - late resend after a core reset: egress next hops 301 and 302 resent at c0 + 4 and c0 + 5 of their
       packets, both PUNTED (``m_axis_tuser[12:9]`` 0011); 303 and 307 at c0 + 6 and c0 + 20, both
       REPAIRED toward the down next hop with 0000; counters 4 0 4 0 2 0 8

Each new check was seen to fail once on a bench copy with a bad expectation (a bound moved by one cycle,
a sweep started at the bound, the planned delay off by one, the drop expected a cycle early, counter 4
compared with counter 2 the wrong way round, a wrong next hop after DONE). Those copies were not kept.

What failed or went unchecked
-----------------------------

- Nothing failed, and no new test found a fault, so no RTL change was made.
- Grown packets move the primary check by at most 4 cycles from before it, since each grown packet
  stalls one cycle and the check is in stage 3, and the recheck by at most 5 from after it. A bubble
  enters at stage 1 and delays only the beats behind it, so it moves a check by one cycle and only from
  before it. The reason 2 windows for an invalid adjacency entry run at d = 3 alone.
- No test asserts where a stall fell. The free events' outcomes show it, and the planned delay is
  checked.
- The stall scripts were set against the ports at ``SKID_DEPTH`` 4. Another depth or pipeline would
  break the planned-delay check, which fails the run rather than passing it.
- A repair-table access never meeting a lookup, and the node seeing the acknowledge and the core reset
  in one cycle, cannot be seen at the ports (*Molokai-SRH design review*, section Where requests meet).
- Mutants 104 and 105 survive, as in release 1.3, and stay in ``signoff/pending`` with the spare budget.
- The CI dry run and the release run shared the machine for the CI's 15.5 minutes.
