Coverage
========

Line and branch coverage of the RTL was measured with the sign-off command's
coverage check at both levels, over all runs of the top-level bench. The top
is measured on its twelve runs and the tile on the nine that its design file
lists, with the eight tile instances of the top counted as one module. The
bar is 90% of lines and 90% of branches at each level. Every run used four
threads on a machine that other jobs shared.

.. code-block:: sh

   signoff run signoff/mxu_top.toml --only coverage -j 4 --out build/coverage/top
   signoff run signoff/mxu_tile.toml --only coverage -j 4 --out build/coverage/tile

First runs
----------

The first runs were made on commit 9079ae7, whose RTL is that of commit
50989bf. Both levels passed. The only point not reached was one branch arm
of the check unit:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 293 s
   branches: 99.749 % (at least 90), 398 of 399 covered; not rtl/mxu_check_unit.sv:157 (else)

The arm is taken in the DECIDE state when the result is not being rerun and
``finish`` is false, that is when the drain collector is busy in DECIDE. Only
the check unit starts the collector, and the collector finishes its eight
check requests before the last check word comes back, so it is always idle
in DECIDE. No input reaches the arm, and no bench run was added for it.

Exclusion
---------

The arm is excluded in ``signoff/mxu_top.coverage.toml`` with that reason
(commit a5829e6). The exclusion matches its source line, so the check left
out 2 points, the unreached arm and the reached one beside it. The tile needs
no exclusion, and ``signoff/mxu_tile.coverage.toml`` holds none.

The bench of commit a8b3cd8 adds the hold check of ``dr_data`` between beats
and 64 injected results of the ``inject`` run (Project checks, Coverage and
mutants). The coverage runs on the second row of each level were made with
that bench and the exclusion.

Results
-------

======== ======= ================ ================== ========= ==========================
Level    Commit  Lines            Branches           Time (s)  Run folder
======== ======= ================ ================== ========= ==========================
mxu_top  9079ae7 100% (1117/1117) 99.75% (398/399)   293       ``build/coverage/top``
mxu_top  a5829e6 100% (1114/1114) 100% (397/397)     321       ``build/coverage/top2``
mxu_tile 9079ae7 100% (250/250)   100% (36/36)       250       ``build/coverage/tile``
mxu_tile a5829e6 100% (250/250)   100% (36/36)       260       ``build/coverage/tile2``
======== ======= ================ ================== ========= ==========================

The line count of the top fell by 3 with the exclusion, which matches the
three lines (157 to 159) of the reached arm that the exclusion also took out.
The check reported 6 points at the top and 5 in the tile that lie in constant
functions or in code that a constant switches off, which it does not count,
and no toggle item at either level.
