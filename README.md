# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` test one 4x4 pixel group per view per cycle each, 256 pixel tests per cycle in all, and send coverage to the shader clusters. Software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top, 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column (run 033). The routed slice is in `doc/images/rast_slice.png`.

## Status

Both levels are **signed off** with the release bars: `make signoff` from a clean clone of commit ebe4b0e rebuilt both levels from synthesis to GDS, and the sign-off command gave SIGNOFF PASS on the slice and on the top with `--release`, with `lock`, `goals` and `record` passing and nothing in `signoff/pending` (run 034, `runs/034_release.rst`, excerpt `runs/signoff/release_ebe4b0e.txt`). Both levels carry spare cells for metal-only changes. The RTL is frozen at commit 2bce7c6, and the outline it gives is derived in the specification (Barmouth-RAST specification, Outline at RTL freeze), which the specification's limits hold as goals on the die area. The table gives each target of the specification against the figure of run 034 (runs are listed in `runs/README.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | **PASS**, 28 checks | **PASS**, 30 checks, `levels` with the slice's own run included | run 034 |
| Outline | die area at most 7,247 um^2 slice, 205,705 um^2 top | 97.956 x 73.98 um, 7,246.8 um^2 | 573.696 x 358.56 um, 205,704 um^2 | sign-off `goals` |
| Setup at SS, 1.45 GHz | slack >= 0 | +12.0 ps | +13.4 ps (sign-off, Liberty view of the slice); +10.2 ps flat | sign-off; own flat check |
| Hold at FF | slack >= 0 | +7.2 ps | +7.6 ps (sign-off); +7.3 ps flat in func and shift | sign-off; own flat check |
| Insertion delay | <= 650 ps to every flop and SRAM | inside the slice, part of the flat figure | 562.8 ps latest, flat | own flat check |
| Skew | <= 120 ps | | 96.9 ps flat, SRAMs and slice flops included | own flat check |
| Port register skew | 5% of the period | passes (`clocks`) | passes (`clocks`) | sign-off |
| SLVT share | <= 28% of cells | 12.2% | 14.6% | own flat check |
| Static IR drop at SS | 0.75% slice, 2.25% top | 0.35% (VSS), 0.32% (VDD) | 0.90% (VDD), 0.80% (VSS), slices' own power at their pins | sign-off `ir` |
| Channels between slices | <= 12 um | | 4.32 um between columns, 9.6 um between rows | floorplan check |
| Pixel tests per cycle | >= 230 of 256 | | 255.9 on the workload run | sign-off `bench` |
| Queue read to coverage port | <= 8 cycles | | 6 in every bench run, from the read request register to the coverage register | the bench's `queue_latency` check, in sign-off `bench` and `gatesim` (`doc/testbench.rst`) |
| Coverage | 90% of lines and branches | 100%, 100% | 99.6%, 99.6% | sign-off `coverage` |
| Cells | estimate 34,000 slice, 30,000 top; top synthesis at most 1.5 x 60,000 | 25,229 synthesized, 29,916 final | 54,046 synthesized, 86,373 final | sign-off `size`; flow timing of run 034 |
| Scan chains | at most 1,700 flip-flops, the top's own shorter than the slice's longest | 1,626 to 1,627 (four chains) | 48 to 1,188 | floorplan check |
| Spare cells | about 1% of the cell area, spread, fixed, tied, outputs open | 30 groups, 44.6 um^2 (0.94%), every cell within 10.7 um | 84 groups, 124.9 um^2 (1.01%), every cell outside the trunk corridor within 34.0 um | floorplan check |
| Register file ports | every read and write port timed at SS and FF | setup +59.1 ps at SS, hold +16.9 ps at FF, least of all ports | | `make slice-prf-ports`, `runs/signoff/prf_ports_034.txt` |
| Equivalence of the last netlist | proved | proved by the equivalence tool and by sign-off | proved by the equivalence tool through the synthesized netlist, and by sign-off's `equiv` and `rtl` | `tools/README.rst` |

Closed: the RTL of both levels at full size with its testbench, coverage and mutant checks; both levels signed off with the release bars on one commit from a clean clone; both levels routed with no router DRC violation; the equivalence tool's proof of both final netlists; the own flat timing of the top in both modes at SS and FF with insertion delay, skew and SLVT share; the scan shift and four-state checks; the floorplan checks with the chain bound and the spare cells; the register file port report with the write port.

Open: nothing is listed in `signoff/pending`. Each sign-off mutant check passes with one survivor that no port shows (listed in `doc/testbench.rst`, Surviving mutants). The DRC check judges the windows that the sign-off command draws (418 of the top's 2,088 windows, 36 of the slice's 80), not the whole die. The SRAMs have typical-only timing views, which every corner uses with a 10% derate. The figures come from run 034 on commit ebe4b0e. The top's hand-off views are built by `make top-views`, and the whole hand-off set of both levels with its manifest by `make handoff`.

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
    make signoff         # every level from its sources, the sign-off command on both with --release, then the own checks
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC and port report of both levels, with a manifest, in build/handoff

The CI entry point `.ci/run` installs what it uses and calls `make test`.
