Mutants and their tests
=======================

The first mutation runs passed the bars at both levels but left survivors.
Each was read against the ports of the top, where the testbench looks.

Top level, first run (27 of 30 and 16 of 20 caught, 935 s on four cores):

* Mutant 12 inverted the write term in the clock-gate enable of road entry
  0x6C, so the entry reloaded from the configuration registers whenever they
  still held its address. The write then lands a cycle late, which nothing
  sees, or is lost when the next configuration word follows at once. The
  ``config`` run now ends with writes to every road entry and every bin edge
  in back-to-back beats, followed by events whose seeds sit in every bin with
  satellites just inside and just outside each bound. The generator asserts
  that the expected words change if any entry or edge keeps its old value or
  moves by one. With the patch applied by hand to each of the 73
  configuration registers, every copy fails the run.
* Mutant 96 held the term for end markers in words 0 and 1 or 0 and 2 of one
  beat at zero, so ``cl_ready`` stayed high one cycle too long after a beat
  that closes two events. No word changes, so the bench now checks
  ``cl_ready`` itself after such beats, and the ``short`` run ends with beats
  holding end markers at every pair of positions. Eight hand-made variants of
  the admission logic all fail it.

Survivors that change nothing at the ports, kept as listed survivors:

* A clock-gate enable of the sign sums stuck at 1. When the real enable is 0
  the add and the clear are 0 as well, so the registers reload their own
  values, and only power differs.
* Reset values of three lane flags (input valid, test-stage claim, output
  claim) inverted. The flag is 1 only in the cycle after reset, on a beat whose
  kind was reset to idle on the same edge, so no claim and no gate can follow,
  and the stray bit rides the idle beat to tile 15's unconnected chain output.

The tile level's run (93% and 90%) left four of the same kind: two reset
values of chain flags, the payload gate of lane 7 (bits that a seed beat never
uses), and lane 0 taking idle beats for seed beats in its payload path, which
no later stage reads on an idle beat.

The second top-level run, with the new tests (commit 81d1520), passed with
mutants 12 and 96 caught and the four port-invisible survivors left.
