F1: function checks of release 1.0.1
=====================================

F1 ran sign-off's function checks on both revisions after the testbench
changes of release 1.0.1, each into its own output folder::

    signoff run signoff/ete.toml --only design,bench,coverage,mutants,gatesim -j 6 --out build/f1/base
    signoff run signoff/ete_revb.toml --only design,bench,coverage,mutants,gatesim -j 8 \
        -D build=build/ete_revb -D base=build/ete --out build/f1/revb

The RTL of both revisions and the layouts are those of release 1.0. Rev B's
RTL gains one assertion (below), and synthesis gives the same rev B netlist
byte for byte, so the ECO E1 and its layout stand. Gate simulation ran the
new runs on the synthesized and routed netlists of R5 and E1.

Mutant 111 and the new run
--------------------------

Rev B's control mutant 111 (the trigger generator's second queue entry
loaded in every cycle) survived release 1.0. It shows only when an APB read
of a head's offset table changes the register beside the table, from which
the queue's entries are loaded, while two targets are queued. The new run
``table_race``, in both testbenches, times APB reads of the running heads'
tables so that they meet the target generator's reads. It requires, on
every head, a read that waited at a generator read with one entry queued and
a read whose word reached the register while two entries were queued, the
second with an offset at least one phase step away, and on one head a read
that waited with the queue empty. The table entries that it reads lie 40 to
120 counts from the queued ones, so a wrong word moves a fire, which the
model comparison catches. New values are written to each table between the
two panels and read back. In the sign-off runs 35 reads were timed, all
arrived in the intended cycle, 27 waited for the generator, and every head
met all three cases.

A generator read with two entries queued cannot occur, because the
generator issues a row only while fewer than two entries are queued or in
flight. The queue is empty at a generator read only after a panel start or
after hits in consecutive cycles, so each panel has one close pair of rows,
a deliberate overrun. With the read timing moved by 4 cycles the run fails
with ``run exercised too little: head 0 table reads at generator reads``.

The bench allows twelve runs. The base joins ``reset_clk+reset_pclk`` as rev
B already did, and rev B joins ``overrun+shifts``. All runs together take
2.4 s of simulation in the base and 2.8 s in rev B.

.. list-table:: Function checks, release 1.0 (R5, E1) against F1
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base F1
     - Rev B 1.0
     - Rev B F1
   * - Bench runs
     - 12 pass
     - 12 pass
     - 12 pass
     - 12 pass
   * - Gate simulation
     - pass
     - 24 of 24
     - pass
     - 24 of 24
   * - Lines
     - 487 of 488
     - 487 of 488
     - 487 of 488
     - 487 of 488
   * - Branches
     - 221 of 223
     - 221 of 223
     - 220 of 223
     - 219 of 221 (99.1%)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - Survivors
     - 14
     - 14
     - 15, 111
     - 15

Mutant 14 of the base and 15 of rev B force bit 36 of
``phase_position[k] - target`` to 1 in the trigger generator's compare,
which reads only the sign bit of that difference. Sign-off's proof on the
whole block does not finish. ``make check-compare-mutant`` proves the
trigger generator alone equal to a copy with that bit forced (592 of 592
equivalence points in the base, 2.5 s), and its bad case, which forces the
sign bit, leaves the four ``reached`` bits unproven and fails. It runs in CI
for both revisions. No test can see these mutants.

Rev B checks
------------

The rev B run ``early_hit+underrun`` now reads ``SLOT_STATUS`` through the
read window of head 0's last fired row (row 3) and requires its slot to read
complete there, in at least two reads.

``make revb-guard-mutants`` builds the rev B testbench on 18 hand-made
faults of the guard, the release rule and the underrun flags
(``tests/cases/revb_guard``) and runs the ten directed rev B runs on each
with ``+model_compare=0``, so that only the testbench's own checks and the
RTL's assertions can catch them. It took 7 minutes on four jobs::

    mutants caught: 18 of 18, unpatched runs failing: 0, builds failing: 0

``release_base_rule``, the one survivor of the earlier count (17 of 18), is
now caught by the new read only::

    release_base_rule  early_hit+underrun  FAIL  ... SLOT_STATUS 00000000 in cycle 16129, within the read window of row 3 of head 0

Three more faults were made earlier and are not in the 18. Releasing a
fired row one cycle early or late (at 64 or 66 cycles after its fire, not
65) changes no row data, only ``rs_ready`` and ``SLOT_STATUS`` by one
cycle, so only the model comparison sees them. An ID that reads revision 0
is caught by the ID check in every run. ``release_skipped_at_once`` is
caught only by the raster writer's assertion ``row_order``.

Rev B's formatter holds the assertion ``write_read_apart``, which fails when
the writer and the formatter address one row-bank word in one cycle. It
held in every rev B run of F1. ``make check-revb-bypass-bad`` builds rev B
with the guard's read window forced over (``tests/cases/revb_release_at_once.patch``)
and runs ``workload`` without the model comparison, which would otherwise
stop the run at the first early ``rs_ready``. It passes only on the
assertion's failure::

    [22772000] %Error: frame_formatter.sv:222: Assertion failed in ete_tb.dut.u_head1.u_formatter.write_read_apart: 'assert' failed.

Rev B's coverage therefore excludes the bypass branch with that reason, and
covers 219 of 221 branches (99.1%). The two branches left uncovered are the
base's own two, which no run reaches.

Not run in F1
-------------

F1 ran no layout check. The full sign-off of both revisions on the release
sources is run K2.
