R6: make signoff with the strengthened testbench
================================================

Commit 96c0c7f, a fresh clone, ``make signoff``. The testbench had gained three checks against the
mutants that survived R4: a RESULT frame's contents follow the status claimed at its first word, shadow
writes in dense repaired traffic leave the active epoch alone, and RESULT frames in the 31 ring cycles
after a ring reset read PENDING. The verdict was SIGNOFF PASS with 29 checks passed, including record
(every main figure equal to R4's), and the project's own checks passed (7 passed, 0 failed).

Mutants 103, 106 and 108 are now caught. Two control mutants still survive, and neither changes what the
ports show as the specification defines it:

- 104 (``~ring_write`` stuck at 1 in the repair table's ring read flag) also captures the macro's output
  after a ring write. That value could only appear in a write's reply, and the ring node never shows the
  data of a write; every later read captures fresh data first.
- 105 (the reset value of the protection read-issued flag inverted) differs only in the cycle after a
  reset ends, when the input skid is still empty, so no read has been issued and no valid record can use
  the held value.
