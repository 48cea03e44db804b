# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` test one 4x4 pixel group per view per cycle each, 256 pixel tests per cycle in all, and send coverage to the shader clusters. Software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top, 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column (run 033). The routed slice is in `doc/images/rast_slice.png`.

## Status

**Release 1.0** is commit 3cef64d; the commit that declares it adds only documents and run records. `make signoff` in a clean clone of commit 3cef64d rebuilt both levels from the RTL to GDS, wrote the hand-off set, and the sign-off command gave **SIGNOFF PASS** on the slice and on the top with `--release`, with `lock`, `goals` and `record` passing and nothing in `signoff/pending` (run 036, `runs/036_release.rst`, excerpt `runs/signoff/release_036.txt`). Every figure below comes from run 036 unless another run is named. The RTL is frozen at commit 2bce7c6, and the outline it gives is derived in the specification (Barmouth-RAST specification, Outline at RTL freeze). What a chip integrator needs is in `doc/integration.rst`.

| Target | Specification | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | **PASS**, 28 checks | **PASS**, 30 checks, `levels` with the slice's own run | sign-off, run 036 |
| Core clock 1.45 GHz: setup at SS | slack >= 0 | +12.0 ps | +13.4 ps (slices as Liberty models); +10.2 ps flat | sign-off `slack`; flat timing check |
| AHB-Lite clock 800 MHz, asynchronous | timed, crossings synchronised | | met within the setup slack above; `crossings` passes | sign-off `slack`, `crossings` |
| Scan shift 200 MHz | timed in mode `shift` | passes | setup +3,450.0 ps flat, hold +7.3 ps flat | sign-off `slack`; flat timing check |
| Hold at FF | slack >= 0 | +7.2 ps | +7.6 ps; +7.3 ps flat in `func` and `shift` | sign-off; flat timing check |
| Uncertainty | setup 3% of the period, hold 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | sign-off `sdc` |
| Insertion delay | <= 650 ps from `clk` to every flop and SRAM | inside the flat figure | 562.8 ps latest at SS (mean 517.3; 430.4 TT, 361.7 FF) | flat timing check |
| Skew | <= 120 ps | | 96.9 ps at SS, SRAMs and slice flops included | flat timing check |
| Port budgets | 275 ps primitives, 345 ps depth updates and coverage, 560 ps AHB-Lite | the slice's own budgets (`doc/flow.rst`) | as specified, counted from the mean arrival (488.0 ps at SS); port registers within 26.3 ps of it (5% allowed) | sign-off `sdc`, `constrained`, `clocks` |
| SLVT share | <= 28% of cells at each level | 12.2% | 14.6% | flat timing check |
| Static IR drop at SS | 3% per rail, shared as 0.75% slice and 2.25% top | 0.35% (VSS), 0.32% (VDD) | 1.67% (VDD), 1.41% (VSS), fed at the assumed 40 um bumps | sign-off `ir` |
| Slice utilization | 62% | outline from 62%; 69.4% in the final layout | | floorplan check |
| Channels between slices | <= 12 um | | 4.32 um between columns, 9.6 um between rows | floorplan check |
| Outline | about 1.6:1, fixed at RTL freeze; die area at most 7,247 um^2 slice, 205,705 um^2 top | 97.956 x 73.98 um, 7,246.8 um^2 | 573.696 x 358.56 um (1.6:1), 205,704 um^2 | sign-off `goals` |
| Routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | top layer M6 | top layer M7; M8, M9 supply only | floorplan check |
| Macros | 24 SRAMs, eight slice instances | | 8 slices, 8 x 256x256 and 16 x 256x128 SRAMs where planned | floorplan check, sign-off `macros` |
| Pixel tests per cycle | 256 peak; at least 230 on the workload | | 255.9 on the workload run | sign-off `bench` |
| Queue read to coverage port | <= 8 cycles | | 6 in every bench run | the bench's `queue_latency` check, in sign-off `bench` and `gatesim` |
| Register file | four read ports, one write port, written data readable next cycle; every port reported at SS and FF | setup +59.1 ps at SS, hold +16.9 ps at FF, least of all ports | | `make slice-prf-ports` (`runs/signoff/prf_ports_036.txt`) |
| Cells | about 300,000 placed; estimates 34,000 slice, 30,000 top; top synthesis at most 1.5 x 60,000 | 25,229 synthesized, 29,916 final | 54,046 synthesized, 86,373 final; 325,701 final in all | sign-off `size`; flow reports |
| Full scan and clock gating | both levels | 4 chains of 1,626 to 1,627 flip-flops | 13 own chains of 48 to 1,188; 45 chains at the ports | floorplan check, scan shift check |
| Scan chain length | at most 1,700 flip-flops, the top's own shorter than the slice's longest | 1,627 | 1,188 | floorplan check |
| Spare cells | about 1% of the cell area, spread, fixed, tied, outputs open | 30 groups, 0.94%, every cell within 10.7 um | 84 groups, 1.01%, every cell outside the trunk corridor within 34.0 um | floorplan check |
| Coverage | 90% of lines and branches | 100%, 100% | 99.6%, 99.6% | sign-off `coverage` (items in its report of run 036; the excerpt shows the check's PASS) |
| Equivalence of the last netlist | proved | proved by the equivalence tool and by sign-off | proved by the equivalence tool through the synthesized netlist, and by sign-off's `equiv` and `rtl` | equivalence check; sign-off |
| Hand-off | GDS, LEF, SS and FF models, register file port report | in `build/handoff/rast_slice` | in `build/handoff/rast_top`, with TT models and pin summaries | `make handoff`, manifest |

**Closed:** the RTL of both levels at full size with its testbench, coverage and mutant checks; both levels signed off with the release bars on the release commit from a clean clone; both levels routed with no router DRC violation; the equivalence tool's proof of both final netlists; the flat timing of the top in both modes at SS and FF with insertion delay, skew, SLVT share and the clock arrival at every corner; the scan shift and four-state checks; the floorplan checks with the chain bound and the spare cells; the register file port report; the hand-off set with its manifest and the integration notes.

**Open:** nothing is listed in `signoff/pending`. These limits stand and are written down where they apply:

- The SRAMs have typical-only timing and power views, which every corner uses with a 10% derate. The paths through the SRAMs, their power and their share of the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws (418 of the top's 2,088, 36 of the slice's 80), not on the whole die.
- The kit has no LVS deck and no antenna rules: sign-off traced the GDS's wires to the cells' pins and extracted no device, and no antenna check ran.
- Each sign-off mutant check passes with one survivor that no port shows (`doc/testbench.rst`, Surviving mutants).
- No ATPG pattern set is made; the scan shift check flushes every chain.
- Up to run 034 the top's sign-off fed its grid over the whole length of every M9 strap (0.90% VDD, 0.80% VSS in run 034), which understated the drop; since run 035 it feeds the grid at the bumps that the floorplan assumes.

## Release contents and rebuild

The release is the commit above; nothing built is committed. From a clean clone:

    make signoff     # both levels from the RTL to GDS, their views, the register file report, the hand-off set,
                     # the sign-off command on both levels with --release, then the own checks
    make handoff     # only the hand-off set, from what the build holds (building what is missing)

`make handoff` writes, for each level, into `build/handoff/rast_top` and `build/handoff/rast_slice`: the GDS (the top with the slices merged in), the abstract LEF, Liberty models at SS, TT and FF (one corner per session, from the SDC without its driving cell), the final netlist, the SPEF, the SDC of modes `func` and `shift`, a pin summary, and for the slice the register file port report at SS and FF; `build/handoff/MANIFEST.txt` lists each file with its size, SHA-256 and the commit it was built from. Run 036 took 72 minutes at 8 threads on this machine's 15 cores, with an empty `build/`. `doc/integration.rst` says how each view was made and which of them this repository reads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rast_pkg.sv` holds the sizes and layouts |
| `tb/`, `tests/` | top-level testbench and reference model, unit testbenches, test cases, simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree and ECO scripts of both levels, and the hand-off scripts (manifest, pin summary, feed points) |
| `tools/` | everything that names the installed tools: make include, synthesis script, repair settings, equivalence script, versions, which tool runs each step (see `tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configuration of each level, the specification's limits, the top's supply feed points (generated), open items |
| `checks/` | the project's own checks: floorplan and scan targets, router DRC count, scan shift, four-state reset, flat timing |
| `doc/` | specification, interface, integration notes, floorplan, flow, testbench plan, design review |
| `runs/` | the run table, a record of each run that decided something, the sign-off figures and excerpts, and the excerpt script |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` is made on first use.

    make test            # the CI test: function, both levels to GDS, the top's hand-off views, layout and early sign-off, own checks
    make slice-final     # slice to GDS
    make slice-views     # slice LEF, Liberty and merge GDS for the top
    make top-final       # top to GDS, with its netlist, SDC and SPEF
    make top-views       # the top's abstract LEF and Liberty models at SS, TT and FF, for integration
    make signoff         # every level from its sources, the sign-off command on both with --release, then the own checks
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC, pin summary and port report of both levels, with a manifest, in build/handoff
    make top-sources     # rewrite signoff/rast_top.sources.toml, the top's supply feed points, after a floorplan change

The CI entry point `.ci/run` installs what it uses and calls `make test`.
