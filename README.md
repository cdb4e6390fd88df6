# Foothill-ATS

Foothill-ATS is an adaptive test sequencer for a production tester's
instrument board, built as one flat chip (`ats_chip`) in IHP SG13G2. It
streams pattern bursts from a 16 KB cache to the pin electronics at one
32-bit vector per 50 MHz link cycle, counts the fail results and parametric
measurements of four device sites, and between bursts a rule engine of
`RULE_SLOTS` = 14 slots picks the burst that runs next within 11 core cycles
of 118 MHz. The chip holds about 34,000 standard cells and eight SRAMs inside
an 87-pad ring.

![Routed layout](doc/images/ats_chip_routed.png)

The picture is the final database of run 074 (routed, repaired and filled
with filler cells), drawn from its DEF by `scripts/layout_picture.py`.

**Run 061 is signed off by the sign-off command** (`SIGNOFF PASS`, 29
passed, commit 51e35c9), and release 1.6 is made from it. It is release
1.6's run of record: one `make signoff` on a clean checkout, from an empty build
folder to the GDS, the hand-off views, the sign-off command in every mode
and corner, and the project's own checks (runs/061). Commit 51e35c9 has the
RTL, constraints and flow of run 056 (commit 6597e8d, release 1.3) and the
bench of runs 057 and 059 (the descriptor write timing, and returns 1 to 4
idle cycles apart); every flow stage repeated run 056 line for line, to
the same layout. Runs 058 and 060 had signed off the two bench changes on
run 056's stage databases (releases 1.4 and 1.5). Sign-off figures: setup
+0.234 ns, hold +0.172 / +0.138 / +0.071 ns (slow, typical, fast), no slew
or capacitance miss, clock pins at most 109.09 ps against 150 ps, and
routing, antennas, DRC, LVS, the power grid, IR drop, equivalence,
crossings, the bench on RTL and netlists, coverage and mutants all pass.
Two of the project's own checks miss, each with a row in `signoff/pending`
after three attempts: clock skew and insertion delay (`check-clocks`) and
utilization of the final layout (`check-floorplan-final`); control mutant
90 survives the mutants check, which passes, and has a third row.

The fix stages after the repair stage (`make fix1 fix2 fix3 fix4 fix5`,
runs/043, runs/053) repair the routed layout again on its extraction, route
only the nets that a repair touches, split or buffer the clock leaves that
detour round the SRAMs (in the first four) and strengthen the drivers of
detoured nets. Against run 036, setup went from -0.246 ns to +0.234 ns
(runs 054 and 056).

**The RTL, constraints and flow in this tree are newer than release 1.6,
and their layout, run 074, gave `SIGNOFF PASS`**: one `make signoff` on a
clean checkout of 9f146c6 from an empty build folder, every stage at
fourteen threads (see "After release 1.6"). They carry the repairs listed
there, and an antenna diode beside each SRAM input. The targets table
gives run 074's figures; the release sections give each release's.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, clocking, modes and scan, resets, memories, re-targeting path, RTL freeze |
| `doc/interface.rst` | ports, link protocols, SPI frames, registers, where requests meet |
| `doc/units.rst` | unit boundaries inside `ats_core` |
| `doc/cache_protocol.rst` | the pattern cache's tag protocol and what its Murphi models settle |
| `doc/physical.rst` | die, pad order, SRAM floorplan, power grid, flow stages, the layout, IR and clock checks |
| `doc/integration.rst` | supplies, resets, clocks, port timing at the board, SPI set-up, test modes and the keep-out, for the board and package engineer |
| `doc/pad_order.rst` | all 87 pads with side, place, cell and domain, generated from the final database by `make pad-order` |
| `doc/backend.rst` | scan chains, clock trees, routing, repairs, fill, seal ring, GDS and hand-off views |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/README.rst` | the table of runs, with a record of each that decided something |
| `tests/cases/README.rst` | device test cases, and the bad inputs that the project's checks must fail |

## Tools

The project needs these tools installed on the machine; the repository
carries none of them:

- `signoff` (version 1.6d), the project's sign-off command. Only its
  verdict `SIGNOFF PASS` signs the design off.
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with
  its Python module, tclsh with tcllib, and the IHP SG13G2 kit under
  `$PDK_ROOT`.
- rumur from Debian's packages, for `make model` only (outside CI).
- SymbiYosys with abc and z3, for `make proofs` only (outside CI): the
  equivalence proofs of two mutant survivors (runs/047).

## Test command

    make ci

This runs `signoff run signoff/ats_chip.toml --only lock,design,bench`, the
coverage check (`--only coverage`, in CI since RTL freeze), the mutants
check (`--only mutants`), the flow through placement and the scan stage
(which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply or a broken scan rule), the
floorplan check and its negative case, the floorplan stage's stop on merged
local BIST stages, the chain trace, the scan stage's
negative case, the descriptor read testbench (`check-desc-read-wait`, a unit
testbench of the stream engine's descriptor SRAM arbitration) and its
negative case, the antenna check's negative case
(`check-antenna-negative`: `scripts/check_antenna.py` must mark a gate
without a diode and one whose diode only Metal2 joins, on a small GDS that
it draws), and `signoff run --early` on the scan-stitched database.
The bench, coverage, mutants and the flow run side by side as four groups,
and the early check follows them. `.ci/run` calls it on a clean clone; it
took 558 s with the groups side by side, against 1,508 s one step after
another on the same machine (commits 2044f83 and 17f38bf, with nothing
else running).

`make signoff` rebuilds the chip from a clean checkout to the GDS and the
hand-off views (`make views`: Liberty and SPEF at three corners, LEF, SDC
of each mode, netlists with and without supply pins, GDS), runs `signoff run signoff/ats_chip.toml` in full, and then the
project's own checks: `check-floorplan-final`, `check-scan-shift`,
`check-scan-capture`, `check-bist-netlist`, `check-reset-x`, `check-em`,
`check-ir`, `check-tm2`, `check-route-layers`, `check-antenna` (the
antenna rules on the GDS with the SRAMs' own metal and gates, a diode or
driver counted only from the metal that joins it), `check-clocks`,
`check-retarget`, `check-views` and `check-reset-data` (no reset pin or
reset synchronizer output reaches a D input or clock gate enable through
logic, and the SPI reset does not clear the held SPI request, in the
synthesized netlist). It fails at the
end if any of them failed. Each own check has a `-negative` target that
passes only when the check fails on its bad input (`tests/cases/`). One
stage at a time: `make synth floorplan pdn place scan cts route eco fix1 fix2
fix3 fix4 fix5 resize gates diodes settle finish gds views`, each rerun only when the
content of an input changes.

## Targets and results

Layout, timing and netlist figures come from run 074
(`runs/074_run_of_record.rst`), the run of record on commit 9f146c6: `make
signoff THREADS=14 METAL_THREADS=14 SIGNOFF_FLAGS=--record` on a clean
checkout with an empty build folder, that is every stage of the flow of
this tree from synthesis to the hand-off views at fourteen threads, the
sign-off command in every mode and corner, and the own checks on its final
layout and netlist, unless another run is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Logic cells at the first synthesis | nearest 31,000 by `RULE_SLOTS` (8 to 24) | 31,286 at 14 slots | runs/001 |
| Standard cells synthesized | at most 62,000 x 1.5 | 33,489, buffers and ties aside (35,292 in all) | size |
| Vectors per link cycle, workload | at least 1.0 | 1.0 | bench |
| Peak condition held by the workload | random vectors, fill writing, every site failing, a measurement every third link cycle | 16.07 of 32 bits change per vector, fill pause at most 1 link cycle, every site failing each cycle, one measurement in 3.00 cycles (RTL) | runs/040 |
| Re-targeting, core cycles | at most 11 | 10, worst of 25 parametric SPI reads whose 16th edge comes 4 cycles before to 2 after the capture that the pick waits for (`retarget/param_read`, runs/062) | bench, goals |
| Re-targeting at the ports, final netlist | at most 201.7 ns (derived bound) | 200.0 ns worst of 76 picks (`retarget`), 160.0 ns of 2 (`workload`) | `check-retarget` |
| Die | square, larger of pad ring and 53% utilization at freeze | 2,540 um, frozen (ring 2,460, utilization 2,535.9 at freeze) | goals |
| Utilization at RTL freeze (plan's definition) | 53% | 52.9% at freeze; 53.2% with the RTL after run 028 | floorplan logs |
| Utilization after the scan stage | at most 55% (floorplan check) | 54.9% with tie cells shared within 40 um (55.04% within 20 um, runs/063); CI on cb4abc6 | `check-floorplan` in CI |
| Keep-out, pin sides, SRAM orientation | specification | pass; **missed**: utilization 60.2% on the final layout against the check's 55% (pending row; area by class in runs/048 and runs/061) | `check-floorplan-final` |
| Global route overflow | 0 | 0 (the routing stage) | routing stage |
| Setup, slow corner, `func` and `bist` | not negative | +0.036 ns (`u_core.probe_burst[3]`, from `u_fill_ctrl.demand_seen`) | slack |
| Recovery, every mode | not negative | met (+2.004 ns, slow, `func`) | slack |
| Hold, every mode and corner | not negative | met: +0.121 ns (slow), +0.116 ns (typical), +0.085 ns (fast) | slack |
| Setup and recovery, `shift` | not negative | met (outputs +1.356 ns, slow) | slack |
| Pattern data within 2 ns of each `pat_clk` edge | every corner | met: setup side +0.543 / +0.672 / +0.780 ns, hold side +0.606 / +0.898 / +1.097 ns (slow / typical / fast) | slack |
| Port budgets in the SDC | specification's, from the pad edge | pass | sdc |
| Slew, capacitance, fanout | Liberty and SDC | met: 0 pins over in every mode and corner (sign-off counts an antenna diode as capacitance, not as fanout) | electrical |
| Clock-pin slew, typical | at most 150 ps | 120.71 ps, 0 of 6,397 pins over | clocks |
| Clock skew, `clk_core` | at most 0.35 ns (project target) | **missed**: 1.764 ns, insertion 4.046 ns (best 0.791 ns in run 030; pending row) | `check-clocks` |
| Clock skew and insertion, `clk_link` | at most 0.60 ns and 3.0 ns | **missed**: 1.222 ns and 3.646 ns; `pat_clk` insertion 3.105 ns (pending row); sign-off's port skew of `clk_link` passes (0.448 ns at `u_link_rx.fill_valid_q` against 0.6 ns) | `check-clocks`, clocks |
| Routing: opens, shorts, rules | none | none | routing |
| DRC, the kit's deck with density | no marker | pass | drc |
| LVS | clean | clean | lvs |
| Antennas on the routed wires | none | none | antenna |
| Antennas on the GDS, with the SRAMs' own metal and gates | no gate at a cumulative ratio of 200 or more, a diode or driver counted only from the metal that joins it | 0 markers of 31 rules; each of the 2,264 SRAM inputs has a diode of its own | `check-antenna` |
| Equivalence and RTL match of the final netlist | proved | pass | equiv, rtl |
| Power at the workload's peak window | reported | 111.3 mW | power |
| Static IR drop at the workload | at most 1.6% | VDD 0.283%, VSS 0.228% | ir |
| Static IR drop at 1.25 x peak power, each rail | under 2% | VDD 0.393%, VSS 0.317% of 1.08 V, at 1.25 times 40.00 mW of core power | `check-ir` |
| Electromigration at 1.25 x peak | under 42% of the LEF's DC limit | worst 35.2% (Metal1 rail of VDD), pad junctions at most 3.4%, beside the keep-out at most 0.9% | `check-em` |
| TM2.bR | no marker | 0 | `check-tm2` |
| Clock trunk at twice minimum width | every segment | pass | `check-route-layers` |
| Signals on Metal1 to Metal5 | every signal net but the trunk | met: 0 nets above their layers | `check-route-layers`, `check-floorplan-final` |
| Scan | 4 chains within one flop, full scan | 1,598 / 1,597 / 1,597 / 1,597, all 6,389 flops | `check-scan-shift` |
| Scan capture on the final netlist | every unloaded bit as the netlist predicts | 23,508 bits of 4 patterns, 0 mismatches, 2,048 masked behind SRAM outputs | `check-scan-capture` |
| Memory BIST on the final netlist | pass, and fail on a bad word | pass; fails on a flipped bit in a cache bank and in `u_param_hi_ram` | `check-bist-netlist` |
| No unknown control output after reset | four-state | pass | `check-reset-x` |
| Reset with the layout's cell delays | no control output unknown | not run on run 074's layout; passed on release 1.6's (run 061) at the slow and fast corners (cell delays only; Icarus takes no SRAM or wire delay and checks no timing) | `check-sims-sdf` |
| Crossings | every crossing listed with its scheme | 15 of 15 items | crossings |
| Hand-off views used once | LEF and netlist link, model arcs near flat timing, netlist is the one signed | pass; arcs within 0.054 ns (slow), 0.035 ns (typical), 0.026 ns (fast) | `check-views` |
| Pad order | every pad with side, place, cell and domain | 87 pads | `make pad-order` |
| Line and branch coverage | 90% each | 99.37% and 97.61% | coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90% and 90%; survivors 10 (proved equivalent, runs/047), 24 and 25 (the SPI read's wait counter, which no chip-level case can make wait; the descriptor read testbench fails both), control 90 (pending row) and control 92 (proved equivalent, runs/047) | mutants, `check-desc-read-wait` |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | gatesim |
| Reset assertions used as data | none through logic; SPI reset leaves the held request | pass, 14 reset sources in the synthesized netlist | `check-reset-data` |
| SPI descriptor read by edge 17 | every read, whatever the other users of the descriptor SRAM do | longest wait 9 cycles over 3,287 reads (CI on cb4abc6) | `check-desc-read-wait` |
| Hold in `capture` mode | not negative, every corner | met: +0.121 / +0.116 / +0.085 ns (slow / typical / fast), with capture setup +2.391 ns (slow, the pattern port) | slack |

## After release 1.6

The commits after release 1.6 (0540b64) mend the RTL, constraints and flow
where release 1.6 broke rules of the specification and the interface. Each
mend has a test that fails on release 1.6's RTL or flow, or on the commit
before the mend, and passes on this tree (runs/062, and the bench's resets
run for the core reset); sign-off's timing of mode `capture` passed on run
074's layout of this tree, which is signed off:

| Repair | Test |
|---|---|
| Results still in flight at a reset of the core or the link alone stay owed: the link receiver's counts of results owed are cleared only by a reset of both, and the late results are marked stale, dropped and counted in `COUNTERS.dropped` | resets `core_abort_late_results` (four errors on the RTL of ba001d8: `hnd_pass` 0000 1,118.5 ns after the next test's start) |
| An abort drains the pattern FIFO before `hnd_done` rises, and the results owed for the ended test's vectors are dropped and counted in `COUNTERS.dropped`, whatever the tester's latency | handler `abort_vectors`, `abort_restart`, `abort_late_results`; resets `link_abort_late_results`, `link_abort_quiet` |
| The summarizer takes a measurement at the FIFO head and lets a waiting update go ahead of SPI, so a parametric read no longer delays a cached pick past 11 core cycles | retarget `param_read`, param `read_meets_update` |
| Descriptor writes of other bursts are applied while a burst waits to start | spi `desc_write_during_wait` |
| A commit to a slot at or above `RULE_SLOTS` is ignored in every state | spi `absent_slot_commit` |
| Logic that reads a reset's assertion takes a copy clocked in its own domain, and the held SPI request has no reset | `check-reset-data` |
| An SPI descriptor read that has waited eight cycles goes ahead of all but a burst start, so every read is back by edge 17 | `check-desc-read-wait` |
| Scan capture (`test_mode` 1, `scan_en` 0) is timed as mode `capture` at every corner, and the clock tree, repair and fix stages repair its hold | sign-off's timing in mode `capture`; the clock tree stage's capture session |

The documents give the new behaviour, including the tester's duty to
return the result beats of vectors sent before a reset of the core or the
link alone (Foothill-ATS interface, Fail results).

**Run 074's layout of this tree is signed off and holds every repair in
the table.** Release 1.6's layout (commit 51e35c9, run 061) and its RTL and
flow still have every fault that the table mends:

- results in flight at a core reset alone are counted for the next test,
  which can end with `hnd_pass` 0000 before its own results;
- after an abort, vectors of the aborted test are still driven after
  `hnd_done` rises, and its late results end the next test;
- reset synchronizer outputs that assert at once are read as data, so a
  link reset in a `clk_core` setup window can leave STATUS.abort at 0, and
  an SPI reset near the end of a take can let the core take a partly
  cleared request (645 faults by `check-reset-data`);
- a parametric SPI read can delay a cached pick to 12 or 13 core cycles;
- a descriptor write is held for as long as a missed burst waits or the
  record queue is full, and the next write is refused;
- a commit to an absent slot during a test sets STATUS.slot_busy and
  refuses SLOT_LO writes until the next burst start;
- an SPI descriptor read can wait without bound behind the stream engine's
  and the fill controller's accesses, so the read data can change at the
  24th SPI edge that loads them;
- its sign-off does not time scan capture (mode `capture`).

The repairs add 85 flops and 844 cells at synthesis. The placement shares
tie cells within 40 um, so that the scan stage's utilization is 54.9%
against the floorplan check's 55% (runs/063); the global route may take up
to 100 congestion iterations, and the middle corridor is kept light from
the top of bank 3 to the foot of the descriptor SRAM (runs/065). After the
fifth fix stage, the resize stage repairs setup by sizing and pin swaps
only (`flow/resize.tcl`), and the gates stage buffers the clock gates over
90% of their capacitance limit and repairs once more
(`flow/gate_buffers.tcl`). The diodes stage then gives each of the 2,264
SRAM inputs an antenna diode of its own beside its pin, and the settle
stage repairs once more on the diodes stage's routes (`flow/diodes.tcl`);
the finishing stage reads the settle stage's database. `flow/owed_eco.tcl`, a functional ECO that put the
core reset repair into a layout of the RTL before it, stays in the tree
outside the build and CI; it runs at commit 70ef0dd (`make owed
KEEP_LAYOUT=gates` on that layout's gates stage database).

Run 074 (`make signoff THREADS=14 METAL_THREADS=14 SIGNOFF_FLAGS=--record`
on a clean checkout of 9f146c6 with an empty build folder) made every
stage of the flow of this tree, from synthesis to the hand-off views, at
fourteen threads in 8,087 s (2.25 hours), with no router violation and,
from the repair stage on, no antenna net (runs/074). Its sign-off (`signoff run
signoff/ats_chip.toml --record`, in the same run) gave `SIGNOFF PASS` (28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record),
and `runs/signoff.csv` holds its figures. The checks that passed:
`design`, `size`, `placement`, `structure`, `antenna`, `equiv`, `grid`,
`parasitics`, `electrical`, `slack` (72 of 72 items, `capture` included),
`corners`, `routing`, `crossings`, `macros`, `coverage`, `constrained`,
`clocks`, `sdc`, `exceptions`, `bench` (17 of 17), `power`, `ir`, `lvs`,
`gatesim` (24 of 24), `mutants`, `rtl`, `drc` and `goals`. Of the own
checks, `check-scan-shift`, `check-scan-capture`, `check-bist-netlist`,
`check-reset-x`, `check-em` (35.2% against 42%), `check-ir`, `check-tm2`,
`check-route-layers`, `check-antenna` (0 markers), `check-retarget` (200.0
ns, 10 core cycles), `check-views` (model arcs within 0.054 ns of flat
timing) and `check-reset-data` passed, and `check-clocks` and
`check-floorplan-final` missed as their pending rows say.

## Release 1.6

Release 1.6 is commit 51e35c9 with the layout of run 061, its run of
record: `make signoff` on a clean checkout with an empty build folder
gave `SIGNOFF PASS` (29 passed, 287 minutes at eight threads), and
`signoff run signoff/ats_chip.toml --release` on the same build gave
`SIGNOFF PASS` (30 passed, `record` included; 2,101 s at eight cores,
its DRC noting that the kit's extra rules were not run, since the release
has over 10,000 cells). **The release is signed off by the sign-off command.** Against
release 1.5 it changes no RTL, constraint, flow or bench file, and its
layout, rebuilt from an empty build folder on the commit that holds the
latest bench, has the cells, area, flow figures and sign-off figures of
the layout of releases 1.3 to 1.5 (run 056): its DEF and netlist are
equal byte for byte, and KLayout's layout compare (`LayoutDiff`) found the
two final GDS files the same, though they are not equal byte for byte. It delivers the GDS with
seal ring and fill, the hand-off views, the pad order and the integration
notes. `make check-sims-sdf` passed on it (run 061). Clock skew and
insertion delay and utilization of the final layout miss the project's own
targets, and control mutant 90 survives; each has a row in
`signoff/pending`.

## Release 1.5

Release 1.5 is commit 0d1f94d with the layout of run 056, signed off in
run 060. Against release 1.4 it changes no RTL, constraint or flow file:
the bench's tester puts 1 to 4 idle cycles before each return in the
`malformed` run, and the `evict` case sweeps the descriptor write in 32
steps of 2.5 ns (runs/059). `make signoff` on a clone of 0d1f94d that held
run 056's stage databases ran no flow stage and gave `SIGNOFF PASS` (29
passed; `record` not applicable; 77 minutes), with a `runs/signoff.csv`
equal byte for byte to run 056's, and `signoff run signoff/ats_chip.toml
--release` on the same build gave `SIGNOFF PASS` (30 passed, `record`
included; 1,954 s at eight cores). **The release is signed off by the
sign-off command.** Its DRC check notes that the kit's extra rules were not
run. Clock skew and insertion delay and utilization of the final layout
still miss the project's own targets, and control mutant 90 survives; each
has a row in `signoff/pending`. It delivers what release 1.4 does, from the
same layout. `make check-sims-sdf` was not run again on it (it passed in
run 058 on the same layout and RTL).

## Release 1.4

Release 1.4 is commit 0692350 with the layout of run 056, signed off in
run 058. Against release 1.3 it changes no RTL, constraint or flow file. It
adds the descriptor write timing to the specification and a bench case
that checks it (runs/057). `make signoff` on a clone of 0692350 that held
run 056's stage databases ran no flow stage and gave `SIGNOFF PASS` (29
passed; `record` not applicable), and `signoff run signoff/ats_chip.toml
--release` on the same build gave `SIGNOFF PASS` (30 passed, `record`
included; 1,866 s at eight cores, beside `make check-sims-sdf`). **The
release is signed off by the sign-off command.** Its DRC check notes that
the kit's extra rules were not run, since the release has over 10,000
cells. As in release 1.3, clock skew and insertion delay and utilization of
the final layout miss the project's own targets. It delivers what release
1.3 does, from the same layout: the GDS with seal ring and fill, the
hand-off views, the pad order and the integration notes. The EM and IR,
scan, BIST and reset checks on the final netlist passed again in run 058,
and so did the reset run annotated with the layout's cell delays (`make
check-sims-sdf` at the slow and fast corners).

A clean checkout of 0692350 rebuilds the layout with `make signoff`, as
for 6597e8d (run 056), since no input of a flow stage differs.

## Release 1.3

Release 1.3 is commit 6597e8d with the layout of run 056. `make signoff`
on a clean checkout gave `SIGNOFF PASS` (29 passed; `record` not
applicable, since `--record` wrote `runs/signoff.csv`), and `signoff run
signoff/ats_chip.toml --release` on the same build gave `SIGNOFF PASS` (30
passed, `record` included; 1,746 s at eight cores). **The release is
signed off by the sign-off command.** Its DRC check notes that the kit's
extra rules were not run, since the release has over 10,000 cells. Two of
the project's own targets are not met on its layout: clock skew and
insertion delay, and utilization of the final layout. Against release 1.2
it has no signal wire above Metal5. What it delivers:

- GDS with seal ring and fill, the LEF abstract, Liberty and SPEF at the
  slow, typical and fast corners, the final netlist with and without
  supply pins and the SDC of each mode (`make views`), used once by
  `check-views`.
- The pad order (`doc/pad_order.rst`, read from run 056's layout, the same
  pads and places as run 054's) and the integration notes
  (`doc/integration.rst`).
- EM and IR at 1.25 times the peak power, the scan, BIST and reset
  simulations on the final netlist, and the reset run annotated with the
  layout's cell delays (`make check-sims-sdf` at the slow and fast corners, after run 056), all passing.

The build folder is not committed: `make signoff` on a clean checkout of
6597e8d rebuilds it, and the flow repeats exactly at eight threads (run
056 repeated run 054 up to the third fix stage). Later commits change
documents, records, the own rows of `signoff/pending`, the specification's
descriptor write timing and the testbench (runs/057), and no input of a
flow stage; release 1.4 has them.

## Release 1.2

Release 1.2, the release before 1.3, is commit 64960d3 with the layout of run 054. `make signoff`
on a clean checkout gave `SIGNOFF PASS` (29 passed; `record` not
applicable, since `--record` wrote `runs/signoff.csv`), and `signoff run
signoff/ats_chip.toml --release` on the same build gave `SIGNOFF PASS` (30
passed, `record` included; 1,719 s at eight cores). **The release is
signed off by the sign-off command.** Its DRC check notes that the
kit's extra rules were not run, since the release has over 10,000 cells. Three of the project's own targets are not met on its
layout: clock skew and insertion delay, utilization of the final layout,
and one signal net on TopMetal1. What it delivers:

- GDS with seal ring and fill, the LEF abstract, Liberty and SPEF at the
  slow, typical and fast corners, the final netlist with and without
  supply pins and the SDC of each mode (`make views`), used once by
  `check-views`.
- The pad order (`doc/pad_order.rst`, now read from run 056's layout,
  which has the same pads and places as run 054's) and the
  integration notes (`doc/integration.rst`).
- EM and IR at 1.25 times the peak power, the scan, BIST and reset
  simulations on the final netlist, and the reset run annotated with the
  layout's cell delays, all passing (table above).

The build folder is not committed: `make signoff` on a clean checkout of
64960d3 rebuilds it, and the flow repeats exactly at eight threads (run
054 repeated run 052 up to the fourth fix stage). Commits after 64960d3
change the flow (runs/055) and are not in the release; release 1.3 has
them.

## Release 1.1

Release 1.1 is commit 8e408eb with the layout of run 044. `make signoff`
on a clean checkout gave `SIGNOFF PASS` (29 passed; `record` not
applicable, since `--record` wrote `runs/signoff.csv`), and `signoff run
signoff/ats_chip.toml --release` on the same build gave `SIGNOFF PASS` (30
passed, `record` included). **The release is signed off by the sign-off
command.** Three of the project's own targets are not met on its layout:
clock skew and insertion delay, the trunk's width at the clock pads (met
since run 046) and utilization of the final layout. What it delivers:

- GDS with seal ring and fill, the LEF abstract, Liberty and SPEF at the
  slow, typical and fast corners, the final netlist with and without
  supply pins and the SDC of each mode (`make views`), used once by
  `check-views`.
- The pad order (`doc/pad_order.rst`) and the integration notes
  (`doc/integration.rst`).
- EM and IR at 1.25 times the peak power, and the scan, BIST and reset
  simulations on the final netlist, all passing (table above).

The build folder is not committed: `make signoff` on a clean checkout of
8e408eb rebuilds it, and the flow repeats exactly at eight threads
(runs/044). Commits after 8e408eb change the flow (runs/045, runs/049, runs/051, runs/053)
and are not in the release. Release 1.0 (commit 5e051a4, run 036) gave `SIGNOFF FAIL`
and was not signed off.

## Open

Figures are from run 074 unless stated.

- The flow from an empty build folder takes 2.25 hours at fourteen
  threads from synthesis to the hand-off views, and sign-off with the own
  checks 1.4 hours more (run 074). The routing stage takes 38 minutes,
  the repair stage 21 and the five fix stages 40 in all; each detailed
  route of a fix stage covers the whole die however few nets it routes
  (runs/071).
  The build folder is lost with its machine.
  The fill controller's `send` path crosses between the fill controller
  and the tag table twice on long single-load wires and is the worst
  setup endpoint after the repair stage (-1.652 ns);
  after the settle stage, sign-off's worst setup endpoint in `func` is
  `u_core.probe_burst[3]` at +0.036 ns (slow corner).
- Scan capture timing (mode `capture`) is signed off on run 074's layout
  (hold +0.121 / +0.116 / +0.085 ns, slow / typical / fast); release
  1.6 does not time the mode.
- The antenna rule on the GDS (`check-antenna`) is judged on the final
  layout only; the flow's own antenna repair reads `check_antennas`, which
  on the one gate where the two differed counted no Metal1, while the GDS
  holds the cell's own Metal1 on the pin (3.87 of the ratio). In run 074,
  `check_antennas` read ten standard-cell gates at 95% to 98.2% of the
  limit of 200 (`fanout21451/A` at 196.5 on Metal3), and `check-antenna`
  marked none of them. In a trial of the diodes and settle stages
  (runs/072) it marked one, `hold20745/A` at 201.1 from Metal3 up, which
  `check_antennas` had read at 197.3, so a new route can leave a gate over
  the rule that only `check-antenna` shows.
- 356 of the 2,264 SRAM diodes stand more than 20 um from their pins, the
  farthest 55.9 um (`u_cache_bank2`'s `A_BIST_CLK`), where the
  legalization found no free site nearer; `check-antenna` finds no marker
  on those inputs.
- `check-em` and `check-views` failed on run 066's resize stage layout
  for causes that were not found before that layout was lost; both pass
  on run 070's trial layout of the current RTL (runs/070).
- No chip-level case fails on release 1.6 for a descriptor read held past
  the 24th SPI edge, since in the chip the fill controller leaves the
  descriptor SRAM a gap after each of its reads. Only the unit testbench
  shows the unbounded wait of release 1.6's arbitration (runs/062).
- Mutants 24 and 25 (the SPI read's wait counter) survive the mutants
  check, whose bench cannot make a read wait eight cycles. The descriptor
  read testbench fails both, outside that check.
- The clocked reset copies (`link_rst_core_sync_data`, `spi_rst_sync_data`)
  are single flops that sample a synchronizer output, which falls at once
  when its reset pin is asserted. Every reader sees the copy change at one
  edge, but the copy itself can resolve late; no metastability analysis of
  it was made.

- Clocks (`check-clocks`, pending row): routed skew is 1.764 ns on
  `clk_core` (against 0.35 ns; best 0.791 ns in run 030 after three
  attempts) and 1.222 ns on `clk_link` (against 0.60 ns), with insertion
  4.046 ns and 3.646 ns and `pat_clk` insertion 3.105 ns (against 3.0 ns),
  at the slow corner. The gated subtrees and the SRAM clock pins are not balanced with
  the trunk's taps once routed, and the fix stages split or buffer slow
  leaves for slew without balancing the tree; the buffers amid far leaf
  sinks add a stage to those leaves (1.225 ns in run 046). A weak clock
  gate (`sg13g2_slgcp_1`) drives 0.24 to 0.27 pF of wire to its subtree's
  root in the fill FIFO (1.5 to 1.7 ns edges at the slow corner, runs/052),
  which makes those arrivals late and sensitive to neighbouring routes.
  Sign-off's port skew passes.
- The settle stage's own route is not measured by a later stage of the
  flow; sign-off reads it (hold +0.121 ns at the slow corner where the
  stage's extraction read +0.047 ns).
- Utilization of the final layout 60.2% against the floorplan check's 55%
  (`check-floorplan-final`): the trees, repairs, fix stages and SRAM
  diodes take the core from 54.9% after the scan stage, and the die is
  frozen at 2,540 um.
  At 55% the cells may add 54,305 um2 to the floorplan's netlist, while the
  placement stage's repair buffers (most for the kit's fanout limit of 8),
  scan, ties and diodes alone add 64,395 um2 and the smallest clock trees
  tried 57,977 um2; smaller clock buffers gave 0.79 points at the
  clock-tree stage (runs/048).
- The cache channel's east mouth still overflows after the routing
  stage's repair (9 edges) and is cleared only by the detailed router.
- Mutant survivors (runs/047, runs/057): all 10 and control 92 are
  equivalent where they stand, proved with SBY on the fill FIFO with its
  reset synchronizers and on the fill controller with the stream engine's
  write grant, where the check's own proof stays undecided. Control 95 is
  caught since the specification gives the descriptor write's edges.
  Control 90 is neither caught nor proved equivalent (pending row
  `mutant_90`, three attempts): its extra end-of-return entries in the fill
  FIFO are dropped while the capture hunts for a header, and the FIFO never
  fills with the clocks that the specification gives. With returns 1 to 9
  idle cycles apart, every output pin changed at the same times as on the
  RTL in 108 run pairs (runs/059). No proof of that was made. The
  same-edge second descriptor write (design review finding WT-7) has no
  test. The memory BIST's compare
  has fault cases only on netlists.
- The kit has no bond pad view, so the GDS has no bond pads.
- Known limits of the function are listed in the integration notes, the
  specification and the interface documents.
