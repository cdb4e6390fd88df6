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

The picture is the final database of run 036 (routed, repaired and filled
with filler cells), drawn from its DEF by `scripts/layout_picture.py`.

The design is **not signed off**. Run 036 is the run of record: one `make
signoff` on a clean checkout of commit 5e051a4, from an empty build folder
to the GDS, the hand-off views, the sign-off command in every mode and
corner, and the project's own checks. Sign-off passed 26 checks, among them
routing, antennas, DRC, LVS, the power grid, IR drop, equivalence,
crossings, the bench on RTL and netlists, coverage and mutants, and left
three open with their figures in `signoff/pending`: one setup endpoint and
one hold endpoint (slack), clock-pin slew (clocks), and slew and
capacitance on detoured nets (electrical). It failed `record` only on
that check's own pending row, which the run's `--record` made stale and
which has since been removed. Three of the project's own
checks miss: clock skew, the trunk's width at the clock pads, and
utilization of the final layout. The release run on the same build
(`--release`) gave SIGNOFF FAIL on the same items.

Since run 036 the flow has three fix stages after the repair stage
(`make fix1 fix2 fix3`, runs/043): they repair the routed layout again on
its extraction and route only the nets that a repair touches, split the
clock leaves that detour round the SRAMs and strengthen the drivers of
detoured nets. On run 036's own repair database, in a development build,
sign-off then found every item under slack, clocks and electrical
passing: setup +0.304 ns, hold +0.068 ns, clock-pin slew 132.95 ps at
typical, no slew or capacitance miss. No run of record has been made with
them yet, so the figures below are still run 036's.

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

## Test command

    make ci

This runs `signoff run signoff/ats_chip.toml --only lock,design,bench`, the
coverage check (`--only coverage`, in CI since RTL freeze), the mutants
check (`--only mutants`), the flow through placement and the scan stage
(which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro, an unconnected supply or a broken scan rule), the
floorplan check and its negative case, the floorplan stage's stop on merged
local BIST stages, the chain trace, the scan stage's
negative case, and `signoff run --early` on the scan-stitched database.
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
`check-ir`, `check-tm2`, `check-route-layers`, `check-clocks`,
`check-retarget` and `check-views`. It fails at the
end if any of them failed. Each own check has a `-negative` target that
passes only when the check fails on its bad input (`tests/cases/`). One
stage at a time: `make synth floorplan pdn place scan cts route eco fix1 fix2
fix3 finish gds views`, each rerun only when the content of an input changes.

## Targets and results

Figures come from run 036 (`runs/036_run_of_record.rst`), the run of
record on commit 5e051a4: sign-off in every mode and corner, and the own
checks on its final layout and netlist, unless another run is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Logic cells at the first synthesis | nearest 31,000 by `RULE_SLOTS` (8 to 24) | 31,286 at 14 slots | runs/001 |
| Standard cells synthesized | at most 62,000 x 1.5 | 34,493 | size |
| Vectors per link cycle, workload | at least 1.0 | 1.0 | bench |
| Peak condition held by the workload | random vectors, fill writing, every site failing, a measurement every third link cycle | 16.07 of 32 bits change per vector, fill pause at most 1 link cycle, every site failing each cycle, one measurement in 3.00 cycles (RTL) | runs/040 |
| Re-targeting, core cycles | at most 11 | 10 | bench |
| Re-targeting at the ports, final netlist | at most 201.7 ns (derived bound) | 160 ns worst of 40 picks | `check-retarget` |
| Die | square, larger of pad ring and 53% utilization at freeze | 2,540 um, frozen (ring 2,460, utilization 2,535.9 at freeze) | goals |
| Utilization at RTL freeze (plan's definition) | 53% | 52.9% at freeze; 53.2% with the RTL after run 028 | floorplan logs |
| Utilization after the scan stage | at most 55% (floorplan check) | 54.6% | `check-floorplan` in CI |
| Keep-out, pin sides, SRAM orientation | specification | pass; utilization 59.0% on the final layout against the check's 55% | `check-floorplan-final` |
| Global route overflow | 0 | 0 before repair; 9 after repair on the global routes, cleared by the detailed router | routing stage |
| Setup, slow corner, `func` and `bist` | not negative | -0.246 ns at one endpoint (`u_fill_ctrl.send[1]`) | slack |
| Recovery, every mode | not negative | met | slack |
| Hold, every mode and corner | not negative | -0.109 ns (slow), -0.058 ns (typical), -0.023 ns (fast) at one endpoint (`u_desc_ram` `A_BIST_ADDR[0]`) | slack |
| Setup and recovery, `shift` | not negative | met (+1.215 ns, slow) | slack |
| Pattern data within 2 ns of each `pat_clk` edge | every corner | met: setup side +0.464 / +0.636 / +0.763 ns, hold side +0.551 / +0.871 / +1.084 ns (slow / typical / fast) | slack |
| Port budgets in the SDC | specification's, from the pad edge | pass | sdc |
| Slew, capacitance, fanout | Liberty and SDC | 120 slew and 31 capacitance misses (slow), fanout met | electrical |
| Clock-pin slew, typical | at most 150 ps | 461 ps, 112 of 6,311 pins; 180.6 ps on 1 pin with buffers beside the pins, which broke hold | clocks; runs/038 |
| Clock skew, `clk_core` | at most 0.35 ns (project target) | 1.195 ns, insertion 3.621 ns (best 0.791 ns in run 030) | `check-clocks` |
| Clock skew and insertion, `clk_link` | at most 0.60 ns and 3.0 ns | 1.473 ns and 4.016 ns | `check-clocks` |
| Routing: opens, shorts, rules | none | none | routing |
| DRC, the kit's deck with density | no marker | pass | drc |
| LVS | clean | clean | lvs |
| Antennas | none | none | antenna |
| Equivalence and RTL match of the final netlist | proved | pass | equiv, rtl |
| Power at the workload's peak window | reported | 110.63 mW (pads 71.3 mW) | power |
| Static IR drop at the workload | at most 1.6% | 0.24% | ir |
| Static IR drop at 1.25 x peak power, each rail | under 2% | VDD 0.335%, VSS 0.283% of 1.08 V, at 1.25 times 39.30 mW of core power | `check-ir` |
| Electromigration at 1.25 x peak | under 42% of the LEF's DC limit | worst 34.6% (Metal1 rail), pad junctions at most 3.4%, beside the keep-out at most 0.8% | `check-em` |
| TM2.bR | no marker | 0 | `check-tm2` |
| Clock trunk at twice minimum width | every segment | 6 nets with 0.20 um pieces at the clock pads and test clock muxes | `check-route-layers` |
| Signals on Metal1 to Metal5 | every signal net but the trunk | pass | `check-route-layers` |
| Scan | 4 chains within one flop, full scan | 1,576 / 1,576 / 1,576 / 1,575, all 6,303 flops | `check-scan-shift` |
| Scan capture on the final netlist | every unloaded bit as the netlist predicts | 23,164 bits of 4 patterns, 0 mismatches, 2,048 masked behind SRAM outputs | `check-scan-capture` |
| Memory BIST on the final netlist | pass, and fail on a bad word | pass; fails on a flipped bit in a cache bank and in `u_param_hi_ram` | `check-bist-netlist` |
| No unknown control output after reset | four-state | pass | `check-reset-x` |
| Reset with the layout's cell delays | no control output unknown | pass at the slow and fast corners (cell delays only; Icarus takes no SRAM or wire delay and checks no timing) | `check-sims-sdf` after the run |
| Crossings | every crossing listed with its scheme | 12 of 12 items | crossings |
| Hand-off views used once | LEF and netlist link, model arcs near flat timing, netlist is the one signed | pass; arcs within 0.054 ns (slow), 0.035 ns (typical), 0.026 ns (fast) | `check-views` |
| Pad order | every pad with side, place, cell and domain | 87 pads | `make pad-order` |
| Line and branch coverage | 90% each | 99.35% and 97.82% | coverage |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% | mutants |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | gatesim |

## Release 1.0

Release 1.0 is commit 5e051a4 with the layout of run 036. `make signoff`
on a clean checkout gave `SIGNOFF FAIL` (26 passed; failed: record, only on
its own pending row, which `--record` had made stale; open: slack, clocks,
electrical), and `signoff run signoff/ats_chip.toml --release` on the same
build gave `SIGNOFF FAIL` (26 passed; failed: slack, clocks, electrical,
record). **The release is not signed off.** What it delivers:

- GDS with seal ring and fill, the LEF abstract, Liberty and SPEF at the
  slow, typical and fast corners, the final netlist with and without
  supply pins and the SDC of each mode (`make views`), used once by
  `check-views`.
- The pad order (`doc/pad_order.rst`) and the integration notes
  (`doc/integration.rst`).
- EM and IR at 1.25 times the peak power, and the scan, BIST and reset
  simulations on the final netlist, all passing (table above).

What stays open, with its figure, is in the next section and in
`signoff/pending`.

## Open

Figures are from run 036 unless stated.

- Run of record with the fix stages: not made. The committed flow's fix
  stages gave, on run 036's repair database in a development build,
  slack, clocks and electrical with every item passing (runs/043); the
  rows for them in `signoff/pending` keep run 036's figures until a
  `make signoff` on a clean checkout confirms them gone. The items below
  are run 036's.
- Timing: one setup endpoint misses by 0.246 ns at the slow corner in
  `func` and `bist` (`u_fill_ctrl.send[1]`, behind a `sg13g2_nand4_1` on a
  103 fF net), and one hold endpoint by 0.109 ns (slow) at the BIST address
  pin `A_BIST_ADDR[0]` of `u_desc_ram`, in every mode. Both appear in the
  repair stage's final detailed route, which routes every net again after
  the repairs. In run 036 no repair ran after it.
- Electrical: 120 slew misses (worst 3.454 ns against 2.507 ns at a
  `sg13g2_nand3_1` input below `spi_rdata[24]`; SRAM `A_DIN` and
  `A_BIST_CLK` up to 0.571 ns against 0.476 ns at typical) and 31
  capacitance misses (438.5 fF against 300 fF), at the slow corner. These
  nets run five to six times their Steiner length around the cache
  channels, and `repair_design` sizes from the Steiner length. A second
  repair round with strong drivers took the count to 93 in run 038 but is
  not in the flow (runs/038).
- Clocks: clock-pin slew 461 ps at typical on 112 pins below the cache
  tags' and fill FIFO's entry clock gates, whose routed leaf wires run far
  past their estimate. Buffers beside those pins took it to 180.6 ps on
  one pin in run 038, but the repair that followed timed the new nets on
  estimates and left 143 hold misses, so they were taken out again.
  Routed skew is 1.195 ns on `clk_core` (against 0.35 ns; best 0.791 ns in
  run 030 after three attempts) and 1.473 ns on `clk_link` (against
  0.60 ns), with insertion 3.621 ns and 4.016 ns (against 3.0 ns).
- Layout: utilization of the final layout 59.0% against the floorplan
  check's 55%; six clock nets keep 0.20 um pieces at the clock pads and
  the test clock muxes. The cache channel's east mouth still overflows
  after the routing stage's repair (9 edges) and is cleared only by the
  detailed router.
- Mutant survivors: all 10 (equivalent at the ports, argued in runs/029),
  control 90, 92 and 95 (not equivalent; no specified behaviour tells them
  apart). The memory BIST's compare has fault cases only on netlists.
- The kit has no bond pad view, so the GDS has no bond pads.
- Known limits of the function are listed in the integration notes, the
  specification and the interface documents.
