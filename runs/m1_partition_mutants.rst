=========================================
m1: mutants at the partition level
=========================================

The partition's first full sign-off (run f1) caught 24 of 30 mutants in the
all-modules draw, against a bar of 26, and 15 of 20 in control logic (bar
14). Its bench had been the chip's workload run alone; f1 already ran all ten
runs, which took line and branch coverage of the partition's modules from
83.7% and 84.7% to 98.9% and 99.2%.

Three survivors needed a check that could see them at the pins: the
partition's BIST leaving its last state (the run never ended), its march end
(the frame after BIST matched no allowed frame), and bit 1 of the search's
absolute difference (a tie between two candidate offsets went the wrong
way). The bist run now starts a second BIST with a frame arriving during it,
then shows a ramp picture whose rows make the row differences of dy = 0 and
dy = -1 tie exactly, with the median filter off, and requires the frame after
it to be shown unshifted.

``signoff run signoff/motion_est.toml --only mutants`` then caught 27 of 30
and 15 of 20. Every bench run passes at both levels; the ten runs took 29 to
38 s of wall time depending on the machine's load, under the 40 s limit. The
chip-level mutation check was not run again after the change.

Three survivors remain, each with its reason:

- The partition's BIST ending two cycles early: the chip's BIST status covers
  the frame-store test, which always outlasts the projection-macro test, so
  only a frame whose first pixel lands in those two cycles would show it.
- Macro 0's BIST data taken from macro 1: both macros hold the same data in a
  fault-free simulation, and the bench has no way to plant a macro fault.
- The median's vector output without reset: the vector table takes it only
  with its write enable, and every write sets it first, so no pin or
  register shows the reset value.

The interface specification does not say what happens to a frame that
starts during a BIST run after the projection-macro test has ended but
before the frame-store test ends; the RTL takes it as the previous frame for
the next one. The new check covers only a start within the first 1,000
cycles, where both readings agree. This is listed as an open question.
