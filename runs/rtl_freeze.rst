RTL freeze
==========

The RTL is frozen at commit c019f0a. From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

The outline is frozen with it, in the floorplan settings (``die_outline`` and ``core_outline``):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 214.326 x 171.450 um (0, 0 to 214.326, 171.450), aspect 1.2501
   * - core
     - 212.166 x 169.290 um (1.080, 1.080 to 213.246, 170.370), 3,929 sites by 627 rows
   * - derivation (R2)
     - (7,451.6 um2 of synthesized cells + 11,938.1 um2 of macros) / 0.54 = 35,907 um2, rounded to whole
       sites and rows at 1.25:1 with a 1.08 um margin: 53.98% starting utilization
   * - at freeze
     - 45,951 synthesized cells, 7,440.6 um2 (the first full pass's netlist is the same), so 53.95% at the
       start and 60.89% after the tree, hold padding and routing

At freeze the testbench passes all nine runs, coverage is above 90% of lines and branches, and the
mutant bars are met with five control mutants surviving, which are being answered with better tests.
