K1: both revisions from a clean checkout
========================================

K1 is a clean checkout of commit ``831d7fd`` with an empty build folder and
an empty home folder, on which ``.ci/run`` (``make ci``) and then ``make
signoff SIGNOFF_FLAGS=--record`` ran, one after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make ci``: function checks of both revisions, flow through
       stitching, CI checks, early checks, equivalence, bad floorplan case
     - passed
     - 10 minutes
   * - Base layout, from synthesis to GDS
     - ``final.def`` byte for byte R5's (sha256 ``938f6f88...``)
     - part of the next step
   * - Base sign-off and own checks
     - ``SIGNOFF PASS ete: 29 passed``, own checks and their bad cases pass
     - 50 minutes for the base and rev B together
   * - Rev B sources, synthesis, ECO and GDS
     - ``final.def`` byte for byte E1's (sha256 ``a7a27dbb...``)
     -
   * - Rev B sign-off and own checks
     - ``SIGNOFF PASS ete_revb: 30 passed``, own checks pass, the budget's bad
       case fails
     -

The record that K1 wrote for rev B equals the one committed from E1, and its
base figures equal R5's. The GDS of the base differs from R5's only in the
dates that the stream writer puts into its records.

K2: release 1.0.1 from a clean checkout
---------------------------------------

K2 repeated K1 on a clean checkout of commit ``b1da6f2`` (release 1.0.1),
with an empty build folder and an empty home folder: ``.ci/run`` and then
``make signoff``, without ``--record``, so that sign-off's record check
compared both revisions with the committed figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``.ci/run`` (``make ci``): as in K1, with ``table_race`` in both
       testbenches, the compare mutant's proof and rev B's bypass case
     - passed
     - 10 minutes (617 s)
   * - Base layout, sign-off and own checks
     - ``final.def`` byte for byte R5's (sha256 ``938f6f88...``),
       ``SIGNOFF PASS ete: 30 passed``, own checks and their bad cases pass
     - 48 minutes (2,903 s) for the base and rev B together
   * - Rev B sources, synthesis, ECO, sign-off and own checks
     - ``final.def`` byte for byte E1's (sha256 ``a7a27dbb...``),
       ``SIGNOFF PASS ete_revb: 31 passed``, own checks pass, the budget's
       bad case fails
     -

Both record checks passed (18 and 19 figures within 2% of
``runs/signoff.csv``), so the recorded figures stand: setup +0.812 and
+0.316 ns, hold +0.039 and +0.036 ns, 97.6 mW in both. Rev B's synthesized
netlist with the assertion ``write_read_apart`` is the one E1 was built
from, so the ECO came out the same.

K3: both grades from a clean checkout
-------------------------------------

K3 is a clean checkout of commit ``4f323ca`` (the design, flow and
configurations of release 1.1) with an empty build folder and an empty home
folder, on which ``make -j 2 signoff`` ran the release's chain and the
grade's chain side by side, without ``--record``, so that every record check
compared with the committed figures. ``.ci/run`` ran on a second clean
checkout of the same commit at the same time, at a lower priority.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``.ci/run`` (``make ci``)
     - passed, in 47 minutes beside the rest (its time alone was not
       measured)
   * - Release base: layout, sign-off, own checks
     - ``final.def`` byte for byte R5's (``938f6f88...``), ``SIGNOFF PASS
       ete: 29 passed``, own checks and their bad cases pass
   * - Release rev B: ECO, sign-off, own checks
     - ``final.def`` byte for byte E1's (``a7a27dbb...``), ``SIGNOFF PASS
       ete_revb: 30 passed``, own checks pass, the budget's bad case fails
   * - Grade base: layout, sign-off, own checks
     - ``final.def`` byte for byte H5's (``1d67b18b...``), ``SIGNOFF PASS
       ete_160: 29 passed``, own checks and their bad cases pass
   * - Grade rev B: ECO, sign-off, own checks
     - ``final.def`` byte for byte HE5's (``c30461a3...``), ``SIGNOFF OPEN
       ete_160_revb``: 26 passed, open on the testbench fault only,
       own checks pass, the budget's bad case fails

The lock check was not applicable in the clean checkouts, which lie outside
the folder that holds the locked files, so it ran only in the working
folder, where it passed. Every record check passed (18 figures for each
base, 19 for each rev B), so the committed figures stand. The two chains
took 103 minutes (6,219 s) together.

K4: release 1.1.1 from a clean checkout
---------------------------------------

K4 is a clean checkout of commit ``15782d6`` (the design, flow, testbench and
configurations of release 1.1.1) with an empty build folder and an empty home
folder, on which ``make -j 2 signoff`` ran the release's chain and the
grade's chain side by side, without ``--record``, beside the release bars L6
in the working folder.

Its first try, on commit ``c422e33``, stopped in the release's rev B. The
tools commit before it had cut ``ECO_REMAP`` and the ECO repair hook from
``tools/tools.mk`` while adding the sweep's build command, so the ECO was
built without the patch's remap and repair settings (216 cells against the
budget of 200, setup +0.159 ns)::

    FAIL  goals        5 of 6 items passed, 0 s
            fail eco_cells: 216 (at most 200)
    FAIL  record       17 of 19 items passed, 0 s
            fail eco_cells: 216, recorded as 180 (within 3.6)
            fail setup_slack_ns: 0.1589, recorded as 0.31626 (within 0.145)

Commit ``15782d6`` restores both, and K4 ran again from an empty build
folder. The working folder's layouts had not been rebuilt in between, since
their stages key on file contents and no stage's input had changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Release base: layout, sign-off, own checks
     - ``final.def`` byte for byte R5's (``938f6f88...``), ``SIGNOFF PASS
       ete: 29 passed``, own checks and their bad cases pass
   * - Release rev B: ECO, sign-off, own checks
     - ``final.def`` byte for byte E1's (``a7a27dbb...``), ``SIGNOFF PASS
       ete_revb: 30 passed``, own checks pass, the budget's bad case fails
   * - Grade base: layout, sign-off, own checks
     - ``final.def`` byte for byte H5's (``1d67b18b...``), ``SIGNOFF PASS
       ete_160: 29 passed``, own checks and their bad cases pass
   * - Grade rev B: ECO, sign-off, own checks
     - ``final.def`` byte for byte HE5's (``c30461a3...``), ``SIGNOFF PASS
       ete_160_revb: 30 passed``, own checks pass, the budget's bad case
       fails

Every record check passed (18 figures for each base, 19 for each rev B)
against the committed figures, HS3's power of 112.1 mW for the grade's rev B
among them. The workload's pclk now has another offset, and power came to
97.4 mW on both release builds and 112.1 mW on both grade builds, within the
record check's 2% of the committed 97.6 and 112.2 mW. The two chains took
104 minutes together. ``.ci/run`` passed on a clean checkout of ``c24f44c``
with an empty home folder beside K4 and L6, at a lower priority, in 1,234 s,
and the README's figures were compared with K4's reports.

K5: release 1.2 from clean checkouts
------------------------------------

K5 ran the two halves of ``make signoff`` from clean checkouts, each with an
empty build folder and an empty home folder, every part side by side and
with the release bars: ``make -j 4 signoff-release SIGNOFF_JOBS=2
SIGNOFF_FLAGS=--release`` on commit ``a9a69dd`` and ``make -j 4
signoff-grade SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` on commit
``72abdc3``, whose changes after ``a9a69dd`` are the grade's recorded
figures, the grade's sweep periods and documents. The checkouts lie outside
the project's folder, so the lock check had no locked copy of the specification beside it to compare
and reads N/A there; CI compares it. The first try of the release half
stopped at once: with every part side by side, make reached the technology
file of rev B, A1 and B1 before their ECO stage had made the build folder,
and ``a9a69dd`` makes it there. Two earlier tries of the grade half were
stopped: one at ``-j 4`` beside the release half, for memory (eight sign-off
runs held 45 of 47 GB), and one at ``-j 2``, which would not have ended in
the session. The third ran after the release half had ended.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - Sign-off with the release bars
     - Own checks, second run list
   * - ``ete``
     - ``938f6f88...``, byte for byte R5's
     - ``SIGNOFF PASS ete: 29 passed``, record 18 of 18
     - pass, bad cases fail; ``random`` seeds pass
   * - ``ete_revb``
     - ``a7a27dbb...``, byte for byte E1's
     - ``SIGNOFF PASS ete_revb: 30 passed``, record 19 of 19
     - pass; ``random`` seeds pass
   * - ``ete_reva1``
     - ``36f78e6c...``, byte for byte BX1's
     - ``SIGNOFF PASS ete_reva1: 30 passed``, record 19 of 19
     - pass, budget's bad case fails; 12 runs pass on RTL and netlists
   * - ``ete_revb1``
     - ``13573356...``, byte for byte BX1's
     - ``SIGNOFF PASS ete_revb1: 30 passed``, record 19 of 19
     - pass, budget's bad case fails; 12 runs pass on RTL and netlists

The release half took 71 minutes (21:24 to 22:35) and exited 0. The grade half started at 22:38 on
``72abdc3``, four sign-off runs side by side at three threads each, and had
not ended when this release was submitted: it had built H5 and HE5 byte for
byte again and was running their sign-off and that of the grade's A1 and
B1. Its second run lists would fail on the grade's A1 and B1 (review row
P9).

K6: release 1.2.1 from one clean checkout
-----------------------------------------

K6 ran the whole ``make signoff``, both halves, from one clean checkout of
commit ``d43515e`` with an empty build folder and an empty home folder:
``make -j 4 signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release``. Before it,
run M1 measured one whole sign-off run at 8.9 GB of memory
(``runs/testbench_zones.rst``); ``make -j 4`` runs at most four sign-off runs
at a time. K6's own processes, summed every 5 s, peaked at 34.3 GB of the
machine's 47 GB. The checkout lies outside the project's folder, so the lock
check had no locked copy of the specification beside it to compare and reads N/A there; CI compares
it. The testbench is release 1.2.1's (review rows P9 and P10), so every
function group (design, bench, coverage, mutants, gate runs) of the eight
configurations ran on it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - Sign-off with the release bars
     - Coverage, mutants
     - Second run list on RTL and both netlists
   * - ``ete``
     - ``938f6f88...``, R5's
     - ``SIGNOFF PASS ete: 29 passed``, record 18 of 18
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 8 runs, bench and gatesim pass
   * - ``ete_revb``
     - ``a7a27dbb...``, E1's
     - ``SIGNOFF PASS ete_revb: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 8 runs pass
   * - ``ete_reva1``
     - ``36f78e6c...``, A1's
     - ``SIGNOFF PASS ete_reva1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 12 runs pass
   * - ``ete_revb1``
     - ``13573356...``, B1's
     - ``SIGNOFF PASS ete_revb1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 12 runs pass
   * - ``ete_160``
     - ``1d67b18b...``, H5's
     - ``SIGNOFF PASS ete_160: 29 passed``, record 18 of 18
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 7 runs, bench and gatesim pass
   * - ``ete_160_revb``
     - ``c30461a3...``, HE5's
     - ``SIGNOFF PASS ete_160_revb: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 7 runs pass
   * - ``ete_160_reva1``
     - ``4aca07c2...``, the grade's A1
     - ``SIGNOFF PASS ete_160_reva1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 11 runs pass, seeds 12, 16 and 17 of ``reset_clk+reset_pclk`` among them (P9)
   * - ``ete_160_revb1``
     - ``1e8b87d9...``, the grade's B1
     - ``SIGNOFF PASS ete_160_revb1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - 11 runs pass, the same

Every ``final.def`` equals the hash of its release. The project's own checks
(scan shift, four-state reset, routed measurements, loops, ``rst_n`` spread,
ECO budgets) passed on every build and each bad case failed as it must; the
budget checks print ``PASS rev B cells ... 180``, ``PASS A1 cells ... 12``
and ``PASS B1 cells ... 12`` for the release, and 182, 12 and 13 for the
grade.

Recorded figures. Every record check passed. Power moved within the check's
2% and was recorded again with ``--only power --record`` on the working
folder's identical layouts, which gave K6's figures: the release's base and
rev B from 97.56 and 97.57 to 97.40 and 97.42 mW, and the grade's base from
112.20 to 111.95 mW, rev B from 112.11 to 111.97 mW, A1 from 112.10 to
111.95 mW and B1 from 112.12 to 111.98 mW. The release's two and the grade's base had kept figures recorded
before release 1.1.1 drew the workload's pclk offset (K4 saw 97.4 and 112.1
mW); the grade's figures moved again with the leads of review row P10, which
start the workload's panels 19 cycles later at 6.25 ns. No other recorded
figure moved.

K6 started at 00:38 and exited 0 at 03:47 (3 h 09 min). Each layout and ECO
took a few minutes once make had a job slot for it (R5 and H5 stood at 00:40).
The release's four sign-off runs took 38 to 43 minutes each and the grade's
81 to 96, whose routing, antenna and LVS checks ran two to four times longer
on layouts with decap in the fill. The second run lists took about five
minutes each. The README's figures were compared with
K6's reports: every sign-off verdict, slack, coverage and mutant figure in its
tables is K6's, and power and IR are given as K6 measured them.

CI alone (C2). After K6 had ended, with nothing else running on the machine,
``.ci/run`` passed on a clean checkout of ``6530258`` (the testbench, make
files and configurations of ``d43515e``, with run records) with an empty home
folder in 815 s, ``make check-zones-bad`` among its steps.

K7: release 1.3 from one clean checkout
---------------------------------------

K7 ran the whole ``make signoff``, the release half, the grade half and the
compact derivative, from one clean checkout of commit ``126d6ae`` with an
empty build folder and an empty home folder: ``make -j 4 signoff
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release``, as K6 did, so at most four sign-off
runs at a time. It started at 09:38:21 UTC and exited 0 at 11:08:56 (1 h 30
min 35 s). K7's own processes, summed every 5 s, peaked at 35.8 GB of the
machine's 47 GB (at 10:17:55). From 09:53 to 10:17 the extra DRC rules of run
D2 ran beside it in the working folder (3.1 cores, 3.4 GB, not in that sum).
The checkout lies outside the project's folder, so the lock check read N/A
there; CI compares it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - Sign-off with the release bars
     - Coverage, mutants
     - Second run list on RTL and both netlists
   * - ``ete``
     - ``938f6f88...``, R5's
     - ``SIGNOFF PASS ete: 29 passed``, record 18 of 18
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_revb``
     - ``a7a27dbb...``, E1's
     - ``SIGNOFF PASS ete_revb: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_reva1``
     - ``36f78e6c...``, A1's
     - ``SIGNOFF PASS ete_reva1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_revb1``
     - ``13573356...``, B1's
     - ``SIGNOFF PASS ete_revb1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_160``
     - ``1d67b18b...``, H5's
     - ``SIGNOFF PASS ete_160: 29 passed``, record 18 of 18
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_160_revb``
     - ``c30461a3...``, HE5's
     - ``SIGNOFF PASS ete_160_revb: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_160_reva1``
     - ``4aca07c2...``, the grade's A1
     - ``SIGNOFF PASS ete_160_reva1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_160_revb1``
     - ``1e8b87d9...``, the grade's B1
     - ``SIGNOFF PASS ete_160_revb1: 30 passed``, record 19 of 19
     - 99.8% / 99.1%, 30 of 30, 20 of 20
     - bench and gatesim pass
   * - ``ete_compact``
     - ``301a88d4...``, CS2's
     - ``SIGNOFF PASS ete_compact: 29 passed``, record 18 of 18
     - 99.8% / 99.1%, 29 of 30, 20 of 20
     - bench and gatesim pass

Every ``final.def`` came out byte for byte: the eight released layouts and
the derivative's, which CS2 signed off. ``make`` also ran every own check and
bad case that ``make signoff`` holds, and exited 0.

Mutants. In K7, sign-off's own proof settled the phase compare's mutant (bit
36 of ``phase_position[k] - target`` stuck at 1) as equivalent on all eight
released builds, which count 30 of 30 caught with two mutants proved
equivalent; in K6 it had not finished there, and they read 29 of 30. On the
derivative the same mutant is listed as survived again (29 of 30, as in
CS2). Only the sign bit of that difference is read, so no test can see it:
``make compact-check-compare-mutant`` proves the derivative's trigger
generator equal to a copy with that bit forced (632 of 632 points), and its
bad case, which forces the sign bit, leaves the four ``reached`` bits unproven
and fails. ``make grade-revb-check-compare-mutant`` does the same on the
grade's rev B trigger generator, which A1 and B1 of the grade keep. Both run
in CI.

Recorded figures. Every record check passed with no figure recorded again:
setup +0.812, +0.316, +0.812, +0.316 ns (release), +0.376, +0.289, +0.376,
+0.289 ns (grade) and +0.567 ns (derivative), power 97.40 to 111.98 mW and
98.53 mW, as recorded.

CI alone (C3). After K7 and D2 had ended, with nothing else running on the
machine, ``.ci/run`` passed on a clean checkout of ``4616c30`` (K7's commit
with the make target of D2 and the two compare mutant proofs added to CI)
with an empty home folder in 511 s, the derivative's steps and both new
proofs with their bad cases among them. The earlier CI1, on ``c80059d``, had
run beside sign-off run CS2 (962 s) and is not a figure of CI alone.

After K7 and C3, commit ``aacbfc3`` changed only where the route ECO stage
sends its extractor's error output (into the round's log rather than a stray
file in the working folder). The stage ran again in the working folder: it
found and routed again the same net, and the derivative's ``final.def``
stayed ``301a88d4...``.

Release 1.4
-----------

CI alone (C4). With nothing else running on the machine, ``.ci/run`` passed
on a clean checkout of ``ea8d2b4`` with an empty home folder in 694 s
(18:49:23 to 19:00:57 UTC). The new steps are the derivative's spare check
on the first placement with its bad case, and the ECO's lock, design and
bench, the first planned bypass failing ``bypass_held`` and the compare
mutant's proof with its bad case. Nothing had to move to ``make signoff``
for time.

Release 1.3's derivative (D13). A worktree of the release 1.3 commit
``1b91c74`` with an empty build folder (the home folder was the machine's)
ran ``make compact-signoff``: ``final.def`` came out ``301a88d4...`` again,
and sign-off passed 29 checks with CS2's figures (setup +0.567 ns, hold
+0.039 ns, 98.53 mW). The B1 build of the same worktree gave the B1 column of
``runs/compact_figures.rst``.

K8: release 1.4 from one clean checkout. ``make -j 4 signoff
SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
``ea8d2b4`` with an empty build folder and home, all ten configurations, from
19:02:58 to 20:49:21 UTC (1 h 46 min 23 s), exit 0. Peak memory was not
recorded in this run.

.. list-table:: K8
   :header-rows: 1

   * - Build
     - ``final.def``
     - Verdict with the release bars
     - Setup, hold (ns)
   * - ``ete`` (R5)
     - ``938f6f88``
     - ``SIGNOFF PASS``, 29 checks
     - +0.812, +0.039
   * - ``ete_revb`` (E1)
     - ``a7a27dbb``
     - ``SIGNOFF PASS``, 30 checks
     - +0.316, +0.036
   * - ``ete_reva1`` (A1)
     - ``36f78e6c``
     - ``SIGNOFF PASS``, 30 checks
     - +0.812, +0.039
   * - ``ete_revb1`` (B1)
     - ``13573356``
     - ``SIGNOFF PASS``, 30 checks
     - +0.316, +0.036
   * - ``ete_160`` (H5)
     - ``1d67b18b``
     - ``SIGNOFF PASS``, 29 checks
     - +0.376, +0.055
   * - ``ete_160_revb`` (HE5)
     - ``c30461a3``
     - ``SIGNOFF PASS``, 30 checks
     - +0.289, +0.055
   * - ``ete_160_reva1`` (grade A1)
     - ``4aca07c2``
     - ``SIGNOFF PASS``, 30 checks
     - +0.376, +0.055
   * - ``ete_160_revb1`` (grade B1)
     - ``1e8b87d9``
     - ``SIGNOFF PASS``, 30 checks
     - +0.289, +0.055
   * - ``ete_compact`` (SP3)
     - ``1e070426``
     - ``SIGNOFF PASS``, 29 checks
     - +0.452, +0.055
   * - ``ete_compact_eco1`` (EM4)
     - ``fd6db3ec``
     - ``SIGNOFF PASS``, 30 checks
     - +0.465, +0.055

The eight released layouts came out byte for byte, and the derivative and
the ECO reproduced CS4's and ES2's ``final.def``. Every record check passed,
and make ran every own check with its bad case, the ECO's GDS comparison and
every second run list on the RTL and both netlists. Mutants: 30 of 30 on
every build but the grade's rev B, which lists the phase compare's bit-36
mutant as survived (29 of 30) in this run; ``make
grade-revb-check-compare-mutant`` proves it equivalent, in CI. On the ECO,
sign-off's own proof settled that mutant this time (30 of 30, against 29 of
30 in ES2).

CI alone on the final records (C5). ``.ci/run`` passed on a clean checkout of
``df0e3f0`` (``ea8d2b4`` with the records, documents and the two pending
rows) with an empty home folder in 636 s, with nothing else running.
