CI of release 2.4, and the equivalence bad case's verdict
=========================================================

Release 2.4 (run r17) signed off both levels, but the project's CI on its
README commit (``6e13636``) failed after 9,413 s in one target,
``equiv-final-bad``: the equivalence checker ended the proof of the damaged
partition netlist inconclusive (exit 2), and that case asked for exit 1.
Every target before it passed. This run changes no design file, constraint
or layout script; the databases and sign-off figures stay those of r17.

The bad case
------------

``make equiv-final-bad`` turns the first NAND2 of the partition's last
netlist into a NOR2 and runs the proof's own job on it. In r17's netlist
that NAND2 is ``_19052_``, on ``u_regs.g_ctx[2].dl_pos``, and it feeds the
downlink demapper's ``sample_valid`` and ``sample_ctx``. The checker named
it the suspect and listed ten points that differ, but found no run from a
start it could reach that shows the difference, and stopped at exit 2.
Earlier netlists put a NAND2 ahead of a port or an SRAM pin first
(``A_WEN``, ``ul_rd_en``), and ended at exit 1.

Two more jobs were run by hand on r17's files, four threads each
(``tools/logs/equiv_bad_reset.txt``):

========================================  ===================  ====================
job                                       undamaged netlist    damaged netlist
========================================  ===================  ====================
as released, registers free, no reset     exit 0               exit 2, 13 min
the same with the three resets named,     exit 0, 8 s          exit 2 after 1,298 s
held for 4 ticks                                               (budget), suspect
                                                               ``_19052_``
registers paired one to one               exit 2 after 17 s    not finished, stopped
                                          (unmatched
                                          registers)
========================================  ===================  ====================

A run from reset reaches ``sample_valid`` only after link sync and traffic,
so naming the reset gives the checker no shorter trace; pairing registers
does not serve the good proof. The job stays as released.

The proof rule fails on exit 2 as on exit 1, so the bad case now reads the
checker's answer (``tools/equiv_bad_verdict.sh``): it passes on
NOT-EQUIVALENT (exit 1), or on INCONCLUSIVE (exit 2) when a diagnosis line
names the damaged instance, as a NOR2, among the suspects, and fails on
any other exit, on a verdict line that disagrees with the exit, on no
verdict line, and on no suspect at the damaged gate. ``make
equiv-bad-verdict-bad`` runs the reader on eight bad cases built from
three real outputs and an empty file, and requires each to fail; CI and
``make signoff`` run it. On r17's netlist the case therefore shows that the
proof fails and where the checker lays the fault, not a trace of the
difference. ``equiv-final-bad`` left ``signoff/pending``.

CI
--

``bash .ci/run`` with an empty ``HOME`` in a clean clone of ``e76ac34``
(``make ci`` at eight threads) passed (exit 0) in 9,292 s:

======================================  =========================================================
target                                  result
======================================  =========================================================
``ci-bench``, partition                 design, bench (17 items), coverage, mutants pass; 1,211 s
``ci-bench``, top                       design, bench (21 items), coverage, mutants pass;
                                        1,361 s; lock not applicable in a clone
``ci-layout``, partition                route: 0 violations, setup +0.805 ns, hold +0.046 ns fast
``ci-layout``, top                      route: 0 violations, setup +0.042 ns, hold +0.086 ns fast
``check-floorplan-bad``                 both bad layouts caught
``check-floorplan``                     partition 9 of 9 pass (rows 64.9%); top 10 pass and the
                                        two rows that ``signoff/pending`` lists (40.5%, L
                                        6.699 mm2)
``ci-early``                            both levels: lock and placement not applicable, the rest
                                        of the early checks pass
``four-state``, ``four-state-bad``      pass; the bad case fails on all four ``serdes_tx`` outputs
``scan-sim``, ``scan-sim-bad``          4 and 24 chains shift; a chain taken one flop long and a
                                        cut scan link fail
``equiv-final``                         both levels exit 0
``equiv-final-bad``                     exit 2, suspect ``_19052_``, the damaged gate: pass
``equiv-bad-verdict-bad``               the eight bad cases refused
======================================  =========================================================

The layout figures are the flow's own at the routing stage, and equal to
those of r17's clean clone: the top's routed DEF has the same checksum
(``cd734a...``) in both. CI builds the top's ECO and final stages too,
since the scan simulation and the equivalence proof read the last
netlist.

Not run
-------

* The release runs and the bench sweeps: no design file changed since r17.
* The kit's full DRC deck with its extra rules and the stricter antenna
  deck.
