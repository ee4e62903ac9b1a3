r13: the tile's mutants caught by the top's bench alone
=======================================================

At a release the tile has no bench of its own. It is tested where it stands, inside the top's bench, and
the tile's own bench (the extra bench in its sign-off configuration) does not count. We ran the tile's
mutants check with a copy of that configuration that left the extra bench out (not committed), with
``--only design,bench,mutants``. The top's bench alone caught 15 of the 30 mutants drawn over all modules,
against a bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 978 s
           fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent)

The survivors sat in the floating-point datapath: the offset terms of the large range (tail, carry and
borrow neighbours, sticky bits), the exactness of a slab distance, the overflow of the translation at the
top of the exponent range, a NaN inverse direction, and the ray table's t_max update, whose loss no run
could see. The fp_special run sent its 206 directed cases through lanes 0 to 3 only and tested each node
once with the t_max of the dispatch. The other runs use t_max values far beyond every box, so a lost
update changed nothing.

The fix is in the testbench alone. The fp_special run now adds two groups of cases:

- 800 cases built as the tile's bench builds them (a random node, the ray placed against one child's
  slab in every exponent range, then t_max, an origin or an inverse direction moved to the pair of
  neighbouring values where that child flips between hit and miss, with NaN and infinities mixed in).
  Every fourth ray first meets a carrier node centred on its origin, whose first child is a leaf and whose
  second is the case node. The answer to that leaf brings the case's t_max within two cycles, so the case
  node is tested with a t_max that went through the update path at its earliest spacing.
- 314 cases where an entry meets an exit that a far axis sets: a translation that overflows, exponent
  bytes 240 to 254, interval ends that make the distance exact, and offsets of 2^16 and more with every
  top byte, tail, ulp step, sign and axis. Both neighbours of each flip are sent, the box stands once in
  each tester, and every fourth case also sends a ray with a NaN inverse that must miss.

Both groups are checked against the reference model as before, through the leaves and dones of each ray.
The overflow run also sends, in every lane, a ray that reaches a leaf with four frames on its stack, so
each lane resumes a ray at stack depth 4.

Results
-------

Both runs used ``--only design,bench,mutants -j 3`` on the tile's configuration without the extra bench. The
draw is the same in both, since the RTL did not change.

==================================== ==================== ======================= ===================================
Bench                                Mutants, all         Mutants, control        Run folder
==================================== ==================== ======================= ===================================
top's bench before (739de92)         15 of 30 (fail)      18 of 20 (pass)         ``build/signoff/before_tile_noextra``
top's bench after (3a7a074)          28 of 30 (pass)      18 of 20 (pass)         ``build/signoff/after_tile_noextra``
==================================== ==================== ======================= ===================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 600 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The new cases caught the thirteen survivors below in a scratch build of the mutated bench, each in the
fp_special run (mutant numbers of ``mutants.csv``):

====== ======================================================================= =======================
Mutant Change                                                                  Caught by
====== ======================================================================= =======================
3      plane excess of a slab distance, ``~fraction_zero`` inverted            tie cases
4      a tester's t_max check stuck at pass                                    tie cases
6      the ray table's update capture never set, so every t_max update is lost tie cases via a carrier
10     NaN inverse directions read as finite                                   NaN rays
12     carry of the neighbour above X/256 inverted                             tie cases
14     infinite offset detected from seven exponent bits                       tie cases
16     borrow of the neighbour below X/256 taken for top byte 0x88             large range, patterns
17     a bit of the ray table's row buffer stuck at 1                          tie cases
19     the largest value after an overflowed translation off by 128 ulps       large range, overflow
21     a leading-zero count of an integer distance                             tie cases
23     ``same_sticky`` inverted                                                large range, exact end
25     translation overflow flagged at exponent byte 247                       large range, top bytes
28     sticky of a large-range distance inverted                               large range, exact end
====== ======================================================================= =======================

Bench time
----------

The sign-off command's bench check times the twelve runs together. The machine was loaded differently in
the two runs, so the total fell even though two runs grew:

========================= ============ ============
Run                       before (s)   after (s)
========================= ============ ============
fp_special                2.07         3.94
overflow                  0.53         0.94
the other ten runs        50.05        38.15
all twelve (as reported)  48           43
========================= ============ ============

Scaled by the other runs, the two changed runs add about 2.3 s to a total that was already over the 40 s
the command asks for. The tie cases keep their node misses short (L1 latency 2 to 6 cycles, no gaps) and
the intersection unit answers in 0 to 2 cycles, which keeps fp_special at about 16 us of simulated time.

What is left
------------

Two of the tile's thirty survive the top's bench, and two of the twenty in control logic:

- Mutant 1 moves ``tail_start`` to 0 for offsets with a scaled exponent of 16 to 30 on the z axis's low
  end, which changes the tail terms only when the tail bits below the true start differ from those above
  it. None of the cases reached that with a flip at the exit on that end.
- Mutant 24 sets ``fraction_rest`` on the z axis's high end, which matters only for an exact distance below
  2^16 whose fraction ends in the top seven bits. An intermediate set of random cases caught it; the final
  set, whose exact cases at 2^15 take every axis in turn, does not.
- Mutant 97 keeps a tester stage's clock gate open outside its packet's span. The stage then reloads in
  steps that no frame reads, so we expect no output to change.
- Mutant 101 lets a t_max update with ``rw_word`` of 3 start a row write. The top drives ``rw_word`` to 0
  with every update, so no input at the top's pins reaches it.

The top's own check (``signoff/rtu_top.toml --only design,bench,mutants -j 3``, run folder
``build/signoff/after_top``) still passes, with 28 of 30 over all modules (2 proved equivalent, 1 set aside)
and 20 of 20 in control logic. Its two survivors:

- Mutant 7 clears bit 2 of lane 7's ``resume_depth`` when the candidate is taken. The register is read
  again only by a root operation before the next candidate loads it, and a root takes depth 1, writes frame
  0 and reads no stack, so no output can change. The overflow run's new rays resume at depth 4 in every
  lane and do not catch it, as expected.
- Mutant 16 inverts a bit of lane 1's done picker group state. The specification leaves the order of done
  groups free, so the bench does not check it.

The extra bench of the tile is unchanged and still counts outside a release. Not run here: coverage,
gate-level simulation, and the tile's full configuration with the extra bench.
