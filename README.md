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

The picture is the final database of run 025 (routed, repaired and filled
with filler cells), drawn from its DEF by `scripts/layout_picture.py`.

The design is **not signed off**. The last full run of the sign-off
command on the routed layout ended in SIGNOFF FAIL with 19 checks passed
(runs/025); the two checks that failed on stale rows of `signoff/pending`
were corrected after it, and every failing item now stands there with its
figure. The open items are listed below.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, clocking, modes and scan, resets, memories, re-targeting path, RTL freeze |
| `doc/interface.rst` | ports, link protocols, SPI frames, registers, where requests meet |
| `doc/units.rst` | unit boundaries inside `ats_core` |
| `doc/cache_protocol.rst` | the pattern cache's tag protocol and what its Murphi models settle |
| `doc/physical.rst` | die, pad order, SRAM floorplan, power grid, flow stages, the layout and clock checks |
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
floorplan check and its negative case, the chain trace, the scan stage's
negative case, and `signoff run --early` on the scan-stitched database.
`.ci/run` calls it on a clean clone; it took 744 s on commit 7b12d84.

`make signoff` rebuilds the chip from a clean checkout to the GDS and the
hand-off views (`make views`: Liberty at three corners, LEF, SDC, netlist,
SPEF, GDS), runs `signoff run signoff/ats_chip.toml` in full, and then the
project's own checks: `check-floorplan-final`, `check-scan-shift`,
`check-bist-netlist`, `check-reset-x`, `check-em`, `check-tm2`,
`check-route-layers`, `check-clocks` and `check-retarget`. It fails at the
end if any of them failed. Each own check has a `-negative` target that
passes only when the check fails on its bad input (`tests/cases/`). One
stage at a time: `make synth floorplan pdn place scan cts route eco finish
gds views`, each rerun only when the content of an input changes.

## Targets and results

Figures come from the runs named (records in `runs/`). Sign-off figures
are from the full run of runs/025, in every mode and corner, on its layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Logic cells at the first synthesis | nearest 31,000 by `RULE_SLOTS` (8 to 24) | 31,286 at 14 slots | runs/001 |
| Standard cells synthesized | at most 62,000 x 1.5 | 34,469 (32,679 logic) | runs/025 (size) |
| Vectors per link cycle, workload | at least 1.0 | 1.0 | runs/025 (bench) |
| Re-targeting, core cycles | at most 11 | 10 | runs/025 (bench) |
| Re-targeting at the ports, final netlist | at most 201.7 ns (derived bound) | 160 ns worst of 40 picks | `check-retarget`, netlist of runs/025 |
| Die | square, larger of pad ring and 53% utilization at freeze | 2,540 um (ring 2,460, utilization 2,535.9) | floorplan at freeze, runs/025 (goals) |
| Utilization at RTL freeze (plan's definition) | 53% | 52.9% | floorplan log at freeze |
| Keep-out, pin sides, SRAM orientation | specification | pass; utilization 58.2% after the trees and repairs against the check's 55% | `check-floorplan` in CI; `check-floorplan-final` on runs/025 |
| Global route overflow | 0 | 0 | runs/020, 021 |
| Setup, slow corner, `func` | not negative | -0.795 ns core, recovery -0.863 ns, -2.96 ns pattern port | runs/025 |
| Hold, `func` | not negative | -0.341 ns (slow), -0.130 ns (fast), on link and SPI inputs | runs/025 |
| Setup and hold, `shift` | not negative | hold -1.45 ns, pattern outputs -23.7 ns | runs/025 |
| Pattern data within 2 ns of each `pat_clk` edge | every corner | misses by up to 2.96 ns | runs/025 |
| Port budgets in the SDC | specification's, from the pad edge | pass | runs/025 (sdc) |
| Slew, capacitance, fanout | Liberty and SDC | 205 slew, 161 capacitance, 6 fanout misses (slow) | runs/025 |
| Clock-pin slew, typical | at most 150 ps | 729 ps, 77 pins | runs/025 |
| Clock skew, `clk_core` | at most 0.35 ns (project target) | 1.632 ns (slow) | `check-clocks`, runs/025 SPEF |
| Routing: opens, shorts, rules | none | 5 opens (trunk, link root), 2 shorts, 20 markers | runs/025 |
| DRC, the kit's deck with density | no marker | 183 markers | runs/025 |
| LVS | clean | 5 opens, 2 shorts | runs/025 |
| Antennas | none | 2 nets | runs/025 |
| Power at the workload | reported | 50.7 mW | runs/025 |
| Static IR drop at the workload | at most 1.6% | 0.20% | runs/025 |
| Electromigration at 1.25 x workload | under 42% of the LEF's DC limit | 37.5% worst (Metal1 rail) | `check-em` on runs/025's currents |
| TM2.bR | no marker | 0 | `check-tm2`, runs/025 GDS |
| Clock trunk at twice minimum width | every segment | 8 nets with 0.20 um pin stubs | `check-route-layers`, runs/025 |
| Signals on Metal1 to Metal5 | every signal net but the trunk | `core_spi_sclk` on TopMetal1 | `check-route-layers`, runs/025 |
| Scan | 4 chains within one flop, full scan | 1,527 / 1,526 / 1,526 / 1,526, all 6,105 flops, shift passes | `check-scan-shift`, runs/025 netlist |
| Memory BIST on the final netlist | pass, and fail on a bad word | pass; fails on a flipped bit in bank 1 and in `u_param_hi_ram` | `check-bist-netlist`, runs/025 |
| No unknown control output after reset | four-state | pass | `check-reset-x`, runs/025 |
| Crossings | every crossing listed with its scheme | 12 of 12 | runs/025 |
| Line and branch coverage | 90% each | 99.3% and 97.8% | runs/025 |
| Mutants caught | 85% of 30, 70% of 20 | 90% and 80% | runs/025 |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 | runs/025 |
| Equivalence and RTL match of the final netlist | proved | pass (with `scan_en` = 0) | runs/025 |

## Open

Figures are from runs/025 unless stated.

- Timing: the core misses setup by 0.80 ns at the slow corner on BIST
  compare paths and recovery by 0.86 ns on the core reset tree, the pattern
  port misses its 2 ns window by up to 2.96 ns, the link and SPI inputs miss
  hold by up to 0.34 ns now that their budgets count from the pad edge (the
  layout was repaired under the old budgets), and shift mode misses hold by
  1.45 ns between the clock trees, which the flow does not repair (it times
  `func` only).
- Electrical: 205 slew and 161 capacitance misses on long routed nets at
  the slow corner, slew at the SRAM data inputs, and six clock-tree buffers
  with a fanout of 16 to 32. Clock skew is 1.6 ns on `clk_core` and 1.4 ns
  on `clk_link`, and clock-pin slew reaches 729 ps.
- Layout: the `clk_core` trunk and the link tree's root are open (5 nets)
  after the repair stage's full reroute, the trunk's TopMetal segments at
  the buffer pins are under the layers' minimum width, `core_spi_sclk` runs
  on TopMetal1 and breaks the antenna rule there, the west pad ring rails
  are not on VDD and VSS (grid, LVS), 140 TopVia2 markers sit at the supply
  pad straps, and the core's metal fill is below the kit's coverage on
  Metal2 to Metal5.
- Mutant survivors without a test: all 10, 21 and 26, and control 90, 92,
  95 and 106 (`runs/005_mutants_better_tests.rst`).
- Not run: the hand-off views (`make views`), `make signoff` as one command
  from a clean checkout, and a second timing round of the repair stage. The
  layouts of runs 023 and 025 were made by running the repair and finish
  scripts by hand on the routed database of `make gds` (runs/023), while
  those scripts were being fixed. The scan capture cycle is not simulated.
- Known limits of the function are listed in the specification and the
  interface documents (for example a lost fill header stops filling until a
  reset).
