# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` test one 4x4 pixel group per view per cycle each, 256 pixel tests per cycle in all, and send coverage to the shader clusters. Software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top, 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column (run 033). The routed slice is in `doc/images/rast_slice.png`.

## Status

Both levels are **signed off**: the sign-off command gives SIGNOFF PASS on the slice and on the top, each on its whole run, and `make signoff` from a clean checkout of commit 0b5a2fc rebuilt both levels to GDS and passed both (run 021, `runs/signoff/release_0b5a2fc.txt`). One target of the plan that the sign-off command does not judge stays open (the slice's scan chain length, below). The RTL is frozen at commit 2bce7c6, and the outline it gives is derived in the specification (Barmouth-RAST specification, Outline at RTL freeze). The table gives each target of the specification against the latest measured figure and the run that measured it (runs are listed in `runs/README.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **PASS**, 26 checks | **PASS**, 29 checks, `levels` with the slice's own run included | run 021, `runs/signoff/release_0b5a2fc.txt`; `runs/signoff/rast_slice.txt`, `runs/signoff/rast_top.txt` |
| Setup at SS, 1.45 GHz | slack >= 0 | +9.5 ps | +10.6 ps (sign-off, Liberty view of the slice); +7.1 ps flat | sign-off; `runs/flat_timing_checks.rst` |
| Hold at FF | slack >= 0 | +7.0 ps | +7.2 ps (sign-off); +6.0 ps flat in func and shift | sign-off; flat check |
| Insertion delay | <= 650 ps to every flop and SRAM | 170 ps inside the slice | 554.7 ps latest, flat | flat check, runs 020 and 021 |
| Skew | <= 120 ps | 15.3 ps | 93.5 ps flat, SRAMs and slice flops included | flat check, runs 020 and 021 |
| Port register skew | 5% of the period | 9.3 ps | passes (`clocks`) | sign-off |
| SLVT share | <= 28% of cells | 12.7% | 19.9% | flat check, runs 020 and 021 |
| Static IR drop at SS | 0.75% slice, 2.25% top | 0.30% | 0.93% (VDD), 0.81% (VSS), slices' own power at their pins | sign-off `ir` |
| Slice utilization | 62% outline | outline at 62%, 68.6% placed | | sign-off figures |
| Channels between slices | <= 12 um | | 4.32 um between columns, 9.6 um between rows | floorplan check |
| Pixel tests per cycle | >= 230 of 256 | | 255.9 on the workload run | sign-off `bench` |
| Queue read to coverage port | <= 8 cycles | | 6 in every bench run, from the read request register to the coverage register | the bench's `queue_latency` check, in sign-off `bench` and `gatesim` (`doc/testbench.rst`) |
| Coverage | 90% of lines and branches | 100%, 100% | 99.6%, 99.6% | sign-off `coverage` |
| Cells | estimate 34,000 slice, 30,000 top; top synthesis at most 1.5 x 60,000 | 25,229 synthesized, 28,869 placed | 54,046 synthesized, 86,849 final | sign-off `size`, runs 020 and 021 |
| Scan chains | at most about 1,500 flip-flops | 1,627 (four chains, listed as pending) | 1,188 | floorplan check |
| Equivalence of the last netlist | proved | proved by the equivalence tool and by sign-off | proved by the equivalence tool through the synthesized netlist, and by sign-off's `equiv` and `rtl` | `tools/README.rst` |

Closed: the RTL of both levels at full size with its testbench, coverage and mutant checks; the slice and the top, each signed off as a whole (SIGNOFF PASS), the top's run passing lock, size, structure, design, placement, crossings, coverage, equiv, bench, parasitics, electrical, slack, corners, grid, rtl, lvs, power, ir, macros, exceptions, clocks, constrained, sdc, gatesim, routing, mutants, drc (on 418 of the die's 2,088 windows, as the command draws them, and on a second draw of 418 with `--seed 2`; the slice on 36 of its 80 windows in each of three draws, `runs/signoff/drc_draws.txt`), levels and goals; both levels routed with no router DRC violation; the equivalence tool's proof of both final netlists; the own flat timing of the top in both modes at SS and FF with insertion delay, skew and SLVT share; the scan shift and four-state checks; the four-state `both_reset` run from random starts, which failed on assertions before reset until commit 0b5a2fc.

Open, in `signoff/pending` with its figure: the slice's chain length (1,627 flip-flops, over the plan's 1,500; the slice has four chains by its port list). Each sign-off mutant check passes with one survivor that no port shows (listed in `doc/testbench.rst`, Surviving mutants). The figures come from run 021 on commit 0b5a2fc, whose layouts are byte for byte those of top run 020 (commit 286048b) and of the slice as rebuilt with run 019, whose timing figures and picture equal those of slice run 004. The records `runs/signoff/rast_slice.txt` and `runs/signoff/rast_top.txt` are the earlier sign-off runs of the same layouts in the project folder, where `lock` also passed. The top's hand-off views are built by `make top-views`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rast_pkg.sv` holds the sizes and layouts |
| `tb/`, `tests/` | top-level testbench and reference model, unit testbenches, test cases, simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree and ECO scripts of both levels |
| `tools/` | everything that names the installed tools: make include, synthesis script, repair settings, equivalence script, versions, which tool runs each step (see `tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configuration of each level, the specification's limits, open items |
| `checks/` | the project's own checks: floorplan and scan targets, router DRC count, scan shift, four-state reset, flat timing |
| `doc/` | specification, interface, integration notes, floorplan, flow, testbench plan, design review |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` is made on first use.

    make test            # the CI test: function, both levels to GDS, the top's hand-off views, layout and early sign-off, own checks
    make slice-final     # slice to GDS
    make slice-views     # slice LEF, Liberty and merge GDS for the top
    make top-final       # top to GDS, with its netlist, SDC and SPEF
    make top-views       # the top's abstract LEF and Liberty models at SS, TT and FF, for integration
    make signoff         # every level from its sources, the sign-off command on both, then the own checks

The CI entry point `.ci/run` installs what it uses and calls `make test`.
