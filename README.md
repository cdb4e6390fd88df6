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

The picture is the final database of run 030 (routed, repaired and filled
with filler cells), drawn from its DEF by `scripts/layout_picture.py`.

The design is **not signed off**. The last full run of the sign-off
command (runs/030) was on a layout built from commit f12da2f's scripts,
continued by hand from the clock-tree database of 16974fc after the routing
stage had stopped there. Routing, antennas, LVS, the power grid, IR drop,
the parasitics, crossings, coverage and mutants pass on it, and timing at
the pattern port, slew and capacitance into the SRAMs and clock-pin slew
stay open in `signoff/pending` with their figures.

Five later runs of `make signoff` from clean checkouts (runs/031 to 035)
stopped in the routing stage, each at the cache channel's east mouth,
where the middle corridor meets the channel beside `u_desc_ram`: first on
the incremental global route after repair, then twice on a first global
route that overflowed (with buffers beside the SRAM pins, then with the
pattern muxes' data nets once the muxes moved to the east pads), and twice
on the detailed router's refusal of congested guides. The flow now eases
the horizontal layers' derating and saves the guides of an overflowing
route unmarked, but no run of record has completed, so `runs/signoff.csv`
still holds run 025's figures. The open items are listed below.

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
`.ci/run` calls it on a clean clone; it took 1,290 s on commit 2308b7e,
over the 20 minutes that CI aims at, most of it in the mutants (502 s),
coverage (222 s) and bench checks, with a full run sharing the machine.

`make signoff` rebuilds the chip from a clean checkout to the GDS and the
hand-off views (`make views`: Liberty and SPEF at three corners, LEF, SDC
of each mode, netlists with and without supply pins, GDS), runs `signoff run signoff/ats_chip.toml` in full, and then the
project's own checks: `check-floorplan-final`, `check-scan-shift`,
`check-scan-capture`, `check-bist-netlist`, `check-reset-x`, `check-em`,
`check-ir`, `check-tm2`, `check-route-layers`, `check-clocks`,
`check-retarget` and `check-views`. It fails at the
end if any of them failed. Each own check has a `-negative` target that
passes only when the check fails on its bad input (`tests/cases/`). One
stage at a time: `make synth floorplan pdn place scan cts route eco finish
gds views`, each rerun only when the content of an input changes.

## Targets and results

Figures come from the runs named (records in `runs/`). Sign-off figures
are from the full sign-off run of runs/030 on its layout, in every mode and
corner, unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Logic cells at the first synthesis | nearest 31,000 by `RULE_SLOTS` (8 to 24) | 31,286 at 14 slots | runs/001 |
| Standard cells synthesized | at most 62,000 x 1.5 | 34,424 | runs/030 (size) |
| Vectors per link cycle, workload | at least 1.0 | 1.0 | runs/030 (bench) |
| Peak condition held by the workload | random vectors, fill writing, every site failing, a measurement every third link cycle | 16.07 of 32 bits change per vector, fill pause at most 1 link cycle, 1,778 fails on each site in 1,778 cycles, one measurement in 3.00 cycles (RTL) | runs/040 |
| Re-targeting, core cycles | at most 11 | 10 | runs/030 (bench) |
| Re-targeting at the ports, final netlist | at most 201.7 ns (derived bound) | 160 ns worst of 40 picks | `check-retarget`, netlist of runs/030 |
| Die | square, larger of pad ring and 53% utilization at freeze | 2,540 um, frozen (ring 2,460, utilization 2,535.9 at freeze) | runs/030 (goals) |
| Utilization at RTL freeze (plan's definition) | 53% | 52.9% at freeze; 53.2% with the RTL after run 028 | floorplan logs |
| Utilization after the scan stage | at most 55% (floorplan check) | 54.6% | `check-floorplan` in CI on 95732ee |
| Keep-out, pin sides, SRAM orientation | specification | pass; utilization 59.3% on the final layout against the check's 55% | `check-floorplan-final` on runs/030 |
| Global route overflow | 0 | 0 | runs/030 |
| Setup, slow corner, `func` | not negative | core met; pattern port -1.69 ns | runs/030 |
| Recovery, `func` | not negative | met | runs/030 |
| Hold, `func` | not negative | -0.007 ns at one endpoint (slow) | runs/030 |
| Setup, recovery and hold, `shift` | not negative | setup and recovery met, hold -0.007 ns at one endpoint | runs/030 |
| Pattern data within 2 ns of each `pat_clk` edge | every corner | misses by 1.69 ns (slow), 0.77 ns (typical), 0.13 ns (fast); hold side by 0.41 ns (slow). With the muxes at the pads and `pat_clk` centred, on the routed wires of the routing stage: +0.385 ns setup side and +0.498 ns hold side (slow), +0.713 and +1.046 ns (fast) | runs/030; routing stage of runs/035 continued by hand |
| Port budgets in the SDC | specification's, from the pad edge | pass | runs/030 (sdc) |
| Slew, capacitance, fanout | Liberty and SDC | 46 slew, 20 capacitance and 1 fanout miss (slow) | runs/030 |
| Clock-pin slew, typical | at most 150 ps | 1,384 ps at the pattern port's low half, 138 pins; with the new trees 540 ps and 115 pins (flow's count on the routing stage's nominal SPEF), all below the cache tags' and fill FIFO's entry clock gates | runs/030; routing stage of runs/035 continued by hand |
| Clock skew, `clk_core` | at most 0.35 ns (project target) | 0.791 ns routed (1.363 in run 028); 0.300 ns estimated at the clock-tree stage | `check-clocks` on runs/030; runs/029 |
| Clock skew and insertion, `clk_link` | at most 0.60 ns and 3.0 ns | 1.707 ns and 4.201 ns | `check-clocks` on runs/030 |
| Routing: opens, shorts, rules | none | none | runs/030 |
| DRC, the kit's deck with density | no marker | pass | runs/030 |
| LVS | clean | clean | runs/030 |
| Antennas | none | none | runs/030 |
| Power at the workload | reported | 53.2 mW over the whole run; 110.65 mW in the peak window with the new bench (pads 71.4 mW) | runs/030; runs/040 |
| Static IR drop at the workload | at most 1.6% | pass | runs/030 |
| Static IR drop at 1.25 x peak power, each rail | under 2% | VDD 0.285%, VSS 0.313% of 1.08 V, at 1.25 times the peak window's 39.2 mW of core power | `check-ir` on runs/030's layout, power and IR run with the peak window; runs/040 |
| Electromigration at 1.25 x peak | under 42% of the LEF's DC limit | worst 30.3% (Metal1 rail), pad junctions at most 3.4%, beside the keep-out at most 0.4% | `check-em` on runs/030's layout, peak window; runs/040 |
| TM2.bR | no marker | 0 | `check-tm2`, runs/030 GDS |
| Clock trunk at twice minimum width | every segment | 6 nets with 0.20 um Metal2 pin pieces at the clock pads and test clock muxes | `check-route-layers`, runs/030 |
| Signals on Metal1 to Metal5 | every signal net but the trunk | pass | `check-route-layers`, runs/030 |
| Scan | 4 chains within one flop, full scan | 1,576 / 1,576 / 1,576 / 1,575, all 6,303 flops (scan stage of 95732ee); the run 030 layout left 2 flops off, so `check-scan-shift` fails there | chain trace in CI; runs/030 |
| Memory BIST on the final netlist | pass, and fail on a bad word | pass; fails on a flipped bit in bank 1 and in `u_param_hi_ram` | `check-bist-netlist`, runs/030 |
| Scan capture on the final netlist | every unloaded bit as the netlist predicts | 23,108 bits of 4 patterns, 0 mismatches, 2,096 masked behind SRAM outputs and the 2 unstitched flops | `check-scan-capture`, netlist of runs/030; runs/041 |
| Reset with the layout's cell delays | no control output unknown | pass at the slow and fast corners (cell delays only; Icarus takes no SRAM or wire delay) | `check-sims-sdf`, netlist of runs/030; runs/041 |
| No unknown control output after reset | four-state | pass | `check-reset-x`, runs/030 |
| Crossings | every crossing listed with its scheme | 14 of 14 | runs/030 |
| Hand-off views used once | LEF and netlist link, model arcs near flat timing, netlist is the one signed | link and ports pass; 23 arcs a corner within 0.054 ns; netlist equals the one that equivalence read, which failed there | `check-views` on runs/030's layout; runs/042 |
| Pad order | every pad with side, place, cell and domain | 87 pads | `make pad-order` on runs/030's layout |
| Line and branch coverage | 90% each | pass | runs/030 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 85% | runs/030 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 24: the final netlist's runs fail on the two unstitched scan flops | runs/030 |
| Equivalence and RTL match of the final netlist | proved | fail: 2 of 6,311 registers differ from the synthesized netlist (the same two flops), 2,498 from the RTL | runs/030 |

## Open

Figures are from runs/030 unless stated.

- No run of record: runs 031 to 035 stopped in the routing stage at the
  cache channel's east mouth (runs/031 to runs/035). With the last fix,
  marked guides saved unmarked right before each detailed route
  (e2359fd), run 035's build continued by hand routed with no router
  violation and 17 antenna nets (slow setup -0.719 ns and hold -0.432 ns
  extracted, before the repair stage), but that fix has not yet been
  through a clean `make signoff`.
- Scan flops left off the chains: two flops that placement had upsized were
  not stitched on the run 030 layout, which failed structure, equivalence,
  the RTL match, constrained endpoints and half of the gate simulation
  there. The scan stage now stitches every drive strength (the chain trace
  in CI passes), but no full run has been made since.
- Timing: the pattern port misses its 2 ns window by 1.69 ns (slow),
  0.77 ns (typical) and 0.13 ns (fast), and on the hold side by 0.41 ns,
  because its 18 output muxes sat about 1 mm from the east pads. The muxes
  now move to the pads after global placement and a delay cell centres
  `pat_clk`, and on the routed wires of run 035's continuation the window
  holds with 0.385 ns (setup side) and 0.498 ns (hold side) to spare at
  the slow corner; sign-off has not run on it. One hold endpoint misses by
  7 ps in `func` and in `shift`.
- Electrical: 46 slew misses (cache banks 2 and 3, `A_DIN[56]`, 2.44 ns
  against 0.595 ns), 20 capacitance misses (`u_desc_ram` `A_DOUT[3]`,
  289.8 fF against 64 fF) and one fanout miss (`u_low_clock`, 17 loads),
  at the slow corner. Buffers beside the SRAM pins overflowed the global
  route (runs/032) and were taken out; `u_low_clock` now has its own three
  buffers.
- Clocks: clock-pin slew 1,384 ps at typical on the pattern port's low-half
  flops and 138 pins over 150 ps in all; the new trees give 0.145 ns at
  the slow corner with estimated wires (runs/032), and 540 ps on 115 pins
  at typical once routed (runs/035), on the long leaf wires below the
  cache tags' and fill FIFO's entry clock gates. Routed skew is 0.791 ns
  on `clk_core` (against 0.35 ns) and 1.707 ns on `clk_link` (against
  0.60 ns), with insertion 3.219 ns and 4.201 ns (against 3.0 ns).
- Layout: utilization of the final layout 59.3% against the floorplan
  check's 55%; six wide clock nets keep narrow pin pieces at the clock pads
  and the test clock muxes. The cache channel's east mouth is the place
  that every routing stop of runs 026 to 035 named.
- Record: `runs/signoff.csv` holds run 025's figures.
- Power: sign-off's power is now averaged over the workload's peak window
  (110.65 mW on run 030's layout, runs/040); `runs/signoff.csv` still
  holds the whole-run figure of run 025.
- Mutant survivors: all 10 (equivalent at the ports, argued in runs/029),
  control 90, 92 and 95 (not equivalent; no specified behaviour tells them
  apart). The memory BIST's compare has fault cases only on netlists.
- CI takes 1,290 s against its 20-minute aim.
- The kit has no bond pad view, so the GDS has no bond pads.
- Known limits of the function are listed in the integration notes, the
  specification and the interface documents.
