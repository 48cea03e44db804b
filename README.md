# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock, and in a second grade at 1.50 GHz. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` test one 4x4 pixel group per view per cycle each, 256 pixel tests per cycle in all, and send coverage to the shader clusters. Software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top, 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column (release 1.1, run 038; release 1.2 changes ten short nets at the west edge, which the picture does not show apart). The routed slice is in `doc/images/rast_slice.png`.

## Status

**Release 1.3** is commit 8eb3608. It adds to release 1.2 at 1.45 GHz, which stays as it is, a 1.50 GHz grade of both levels with the same function, footprint, pins and supplies (Barmouth-RAST specification, Speed grades). The grade is a new layout of release 1.2's RTL (the frozen RTL with `eco/release_1.2.patch`) with its own constraints, synthesis, layout and views under `build/1g50` (`grade/grade.mk`, plan `grade/plan.rst`, layouts `runs/042_grade_layouts.rst`). `make signoff` in a clean clone of 8eb3608 (run 045, `runs/045_release.rst`, excerpt `runs/signoff/release_045.txt`) rebuilt release 1.2 and the grade from their sources, and the sign-off command gave **SIGNOFF PASS** with `--release` on release 1.2's slice, release 1.1's top and the ECO top, and on the grade's slice and top, with `lock`, `goals` and `record` passing and nothing in `signoff/pending`; every own check of both passed, release 1.2's final DEF, netlist, SPEF and date-masked GDS of every level equal the digests of run 040's build (`make release-1.2-check`, `runs/release_1.2_digests.txt`), and the run exited with 0 after 158.5 minutes. The commits after 8eb3608 run CI's release and grade parts side by side (52e1387) and add documents and run records. Run 043 of 0315f14 had passed every level but the ECO top, whose sign-off the kernel ended for want of memory with three tops side by side; `make signoff` now runs at most two (8643655). The grade's figures below come from run 045, equal to run 043's; release 1.2's from run 040, whose layouts runs 043 and 045 rebuilt byte for byte.

### The 1.50 GHz grade against release 1.2

| Figure | Release 1.2 (92bd142, run 040) | Grade (8eb3608, run 045) | Target |
|---|---|---|---|
| Core clock | 689.655 ps, 20.7 ps setup uncertainty | 666.667 ps, 20 ps | 1.50 GHz |
| Slice setup at SS / hold at FF, sign-off | +12.0 / +7.2 ps | +14.9 / +7.1 ps | above 0: **met** |
| Top setup at SS / hold at FF, sign-off | +4.1 / +4.0 ps | +9.4 / +5.5 ps | above 0: **met** |
| Flat timing, setup at SS / hold at FF | +8.5 / +7.3 ps | +9.4 / +0.2 ps (hold: `scan_in[35]` into the chain head `u_front.u_alloc.g_ring[7].pending[0]`, +7.4 ps at sign-off) | above 0: **met** |
| Top power at SS, workload | 286.66 mW | 291.76 mW | at most 297.36: **met** |
| Power split: the top's own instances by Liberty (SRAMs, clock network, flip-flops, other logic) | 123.24 mW (97.08, 12.21, 9.59, 4.35), release 1.1's split | 127.35 mW (100.43, 12.16, 9.97, 4.79) | |
| Power split: eight slices at their own run's figure, the specification's SRAM figures | 51.85 mW (6.48 each), 112 mW | 52.42 mW (6.55 each), 112 mW | |
| SLVT share, top / slice | 16.0% / 12.2% | 23.0% / 11.7% | at most 28%: **met** |
| Final cells, top / slice (flow count) | 75,238 / 29,916 | 76,217 / 29,492 | |
| Cell area, top / slice | 11,677.9 / 4,776.1 um^2 | 11,666 / 4,761.5 um^2 | |
| Insertion delay, latest at SS (flat) | 567.1 ps | 555.3 ps (mean 509.3) | at most 650 ps: **met** |
| Skew at SS (flat) | 102.6 ps | 81.6 ps | at most 120 ps: **met** |
| Static IR drop at SS, top / slice | 1.67% VDD, 1.41% VSS / 0.35% | 1.70% VDD, 1.43% VSS / 0.34% | 2.25% / 0.75%: **met** |
| Signal wire length, top / slice | 1.6385e6 / 174,893 um | 1.6349e6 / 178,466 um | |
| Port budget reference, mean clock arrival at the port registers, `clk` SS / TT / FF | 490.4 / 377.9 / 315.9 ps | 486.0 / 374.2 / 312.5 ps | |
| Pixel tests per cycle, workload | 255.8 | 255.8 | at least 230: **met** |
| Outline, pins, M8 and M9 straps, feed points | | equal to release 1.2's (`make dropin-check`) | drop-in: **met** |

What changed in the flow for the grade, and the report that led to each change (Barmouth-RAST flow, The 1.50 GHz grade; `runs/041_correlation.rst`, `runs/042_grade_layouts.rst`):

- Constraints at 666.667 ps: the crossing and reset bounds are one period, and the slice's port budgets share the 22.3 ps cut between the slice and the top by where release 1.2's sign-off slack was (Barmouth-RAST flow, Speed grade budgets).
- The ECO times the port budgets with the reference pins that one-corner sessions choose on the routed top. In 042a the flow, with both corners loaded, read the input ports' hold 11 ps better than sign-off, which read +0.8 ps.
- The ECO's hold margin stays 12 ps, and the SRAM inputs get 8 ps more. On 042b's routed top the flow read hold better than sign-off by up to 11.3 ps on SRAM inputs and at most 9.9 ps in every other class.
- The top's pins are placed at the floorplan from a list of release 1.2's pins, and the slice keeps release 1.2's core. The drop-in check found 23 scan pins moved and a slice 0.54 um taller.
- A second skew buffer may go in front of a register that one leaves short. In 042d sign-off read -4.2 ps on the setup stage's `u_box`, an all-SLVT path of 603 ps.
- The final parasitics of the grade are extracted by OpenROAD, as sign-off extracts. The router's extraction read nets up to 41 ps faster than sign-off's (run 041).

### Correlation of the flow with sign-off on the grade's final layouts

`make grade-correlation` times sign-off's 50 worst setup endpoints at SS, its 50 worst hold endpoints at FF and the 10 worst of each class in the router, one corner a session, on the final database and the final SPEF, with the parasitics read before the constraints as the grade's ECO reads its port budgets. The figure is the flow's slack less sign-off's, worst and over the class (run 045, equal to run 043; the tables are in `runs/045_release.rst` and its excerpt). The target is every endpoint within 3 ps.

| Level | Class | Setup at SS | Hold at FF | Target |
|---|---|---|---|---|
| top | strip | -3.3 ps (1 endpoint over 3 ps) | +0.1 ps | setup **missed** |
| top | SRAM | -0.2 ps | +0.9 ps | met |
| top | slice pins | -0.3 ps | -30.2 ps (3 endpoints over 3 ps) | hold **missed** |
| top | ports | -0.4 ps | +0.6 ps | met |
| top | scan | -0.3 ps | +0.6 ps | met |
| top | other | -3.9 ps (7 endpoints over 3 ps) | -0.1 ps | setup **missed** |
| slice | register file | +0.5 ps | -0.1 ps | met |
| slice | fine evaluators | -5.4 ps (1 endpoint over 3 ps) | -2.7 ps | setup **missed** |
| slice | coverage | -24.8 ps (10 endpoints) | 0.0 ps | setup **missed** |
| slice | ports | +0.5 ps | -2.4 ps | met |
| slice | scan | -24.8 ps (4 endpoints) | 0.0 ps | setup **missed** |
| slice | other | -4.1 ps (1 endpoint) | 0.0 ps | setup **missed** |

Every miss reads the path worse in the flow than at sign-off. The slice's coverage and scan outputs and the top's slice pins in hold differ in the router's timer, not in the parasitics: with sign-off's SPEF loaded the router reads the same, and for an output delay with a reference pin the router takes the reference register's early arrival in the setup check (run 041). The 3 to 5 ps misses lie in the remainder, mostly clock reconvergence pessimism removal (up to 7.7 ps on the top). The ECO itself repairs on the router's own extraction, whose differences it covers with the margins above.

**Release 1.2** is commit 92bd142; the commits after it add documents, run records, and the picture of the change with its make target (`make eco-image`, `doc/images/rast_top_eco.png`). It takes byte reads and halfword reads at even offsets on the AHB-Lite slave, which releases 1.0 and 1.1 refuse with ERROR (Barmouth-RAST interface, AHB-Lite registers), and it is made as a production block takes a late functional fix: release 1.1's RTL, scripts and database stay as they are, the change is one patch in `eco/` that make applies to a copy of the sources, and release 1.1's routed top is changed in its metal layers only, on spare cells. The slice does not change. `make signoff` in a clean clone of commit 92bd142 rebuilt the slice and release 1.1's top from the RTL to GDS, then the ECO top from release 1.1's final database, wrote the hand-off set from the ECO top, and the sign-off command gave **SIGNOFF PASS** with `--release` on the slice, on release 1.1's top and on the ECO top, with `lock`, `goals` and `record` passing and nothing in `signoff/pending` (run 040, `runs/040_release.rst`, excerpt `runs/signoff/release_040.txt`); every own check passed. The change's cone, spares and layout tries are in `eco/plan.rst` and `runs/039_eco_layout.rst`. The release 1.2 and release 1.1 tables and the table of targets below come from run 040 unless another run is named; runs 043 and 045 rebuilt the same layouts, and the grade's figures against every target are in its table above. What a chip integrator needs is in `doc/integration.rst`.

The RTL was frozen at commit 2bce7c6 (its outline is derived in Barmouth-RAST specification, Outline at RTL freeze). Commit 0b5a2fc later changed only simulation assertions in `rtl/`, and both levels' synthesized netlists stayed the same. `rtl/`, `tb/`, `tests/` and `designs/` are now in the lock and have not changed since; release 1.2's RTL is the frozen RTL with `eco/release_1.2.patch` applied.

**Release 1.1** is commit 600e1e3 (run 038, `runs/038_release.rst`) and **release 1.0** is commit 3cef64d (run 036, `runs/036_release.rst`); both stay buildable from their commits, and `make signoff` of release 1.2 still builds and signs off release 1.1's top.

### Release 1.2 against release 1.1

| Figure | Release 1.1 (600e1e3, run 038) | Release 1.2 (92bd142, run 040) | Bound for 1.2 |
|---|---|---|---|
| Byte reads, halfword reads at even offsets | ERROR | word read of the register, lanes little-endian | Barmouth-RAST interface, AHB-Lite registers |
| Cells added, removed, moved, resized (sign-off `frozen`) | | 0, 0, 0, 0 | 0 each: **met** |
| Nets routed again (sign-off `frozen`) | | 10, the ten whose connections changed | at most 20: **met** |
| Layers changed | | M1, V1, M2, V2, M3; V3 to V9 and M4 to M9 unchanged (sign-off `frozen`, 19 items) | M8, M9 untouched: **met** |
| Spare cells in use | none | `spare_1_ao32_0`, `spare_1_oa21_0`, `spare_1_and2_0` of group `spare_1`, 11 um from the slave | |
| Spare cells left near the AHB slave | 15 in `spare_1` | 12 in `spare_1` (two INV, BUF, two NAND2, two NOR2, OR2, AO21, AOI22, OAI22, XOR2); 83 other groups unused | |
| Top power at SS, workload (sign-off `power`) | 287.09 mW | 286.66 mW, on the patched bench's workload, whose warm-up carries AHB reads | at most 287.45: **met** |
| Top setup at SS / hold at FF, sign-off | +4.1 / +4.0 ps | +4.1 / +4.0 ps, the same paths | above 0: **met** |
| Worst AHB input path at SS, sign-off | +362.0 ps (`ahb_haddr[2]` to the address clock gate) | +292.2 ps (`ahb_hsize[1]` to the same gate) | above 0: **met** |
| Release 1.1's ten worst endpoints, setup SS and hold FF (`make eco-timing`) | | none changed by more than 0.1 ps | at most 1 ps lost: **met** |
| Flat timing: setup at SS / hold at FF | +8.5 / +7.3 ps | +8.5 / +7.3 ps | above 0 |
| Final top cells | 75,238 | 75,238 | |
| Pixel tests per cycle, workload | 255.9 | 255.8 (the rate window starts after the warm-up's reads) | at least 230 |
| Mutants, general / control | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20, on the patched copy | 85% / 70% |
| Top LEF and pin summary | | byte-identical to release 1.1's (hand-off manifest) | unchanged |

The table's release 1.2 figures come from the three sign-off reports of run 040, its own checks (the endpoint comparison `make eco-timing` among them) and its hand-off manifest.

![release 1.2 change](doc/images/rast_top_eco.png)

The change at the west edge of the ECO top, x = 0 to 26 um and y = 58 to 80 um, M1 to M3, with only the ten rerouted nets drawn: the slave's input buffers and OR gates at the top left, group `spare_1` at y = 67 um (run 040's layout, `make eco-image`).

### Release 1.1 against release 1.0

| Figure | Release 1.0 (3cef64d, run 036) | Release 1.1 (600e1e3, run 038) | Bound for 1.1 |
|---|---|---|---|
| Hold cells in the final top | 16,682 (1,381.2 um^2) | 6,388 (505.6 um^2) | at most 8,000: **met** |
| Final top cells | 86,373 | 75,238 | at most 76,000: **met** |
| Final cells in all (top and 8 x 29,916 slice) | 325,701 | 314,566 | about 300,000 planned |
| Setup rebuffers in the final top | 10,925 (983.0 um^2) | 9,952 (982.9 um^2) | |
| Top power at SS, workload (sign-off `power`) | 287.45 mW | 287.09 mW | no higher: **met**, a goal in `signoff/rast_top.toml` |
| Power of the hold cells / the rebuffers (sign-off `power`, per instance) | 0.62 / 1.54 mW | 0.15 / 1.55 mW | |
| Top cell area | 12,507 um^2 | 11,678 um^2 | |
| Top setup at SS / hold at FF, sign-off | +13.4 / +7.6 ps | +4.1 / +4.0 ps | above 0 |
| Slice setup at SS / hold at FF, sign-off | +12.0 / +7.2 ps | +12.0 / +7.2 ps | above 0 |
| Flat timing: setup at SS / hold at FF | +10.2 / +7.3 ps | +8.5 / +7.3 ps | above 0 |
| Insertion delay, latest at SS (flat) | 562.8 ps | 567.1 ps | at most 650 ps |
| Skew at SS (flat) | 96.9 ps | 102.6 ps | at most 120 ps |
| SLVT share, top / slice | 14.6% / 12.2% | 16.0% / 12.2% | at most 28% |
| Static IR drop at SS, top | 1.67% VDD, 1.41% VSS | 1.67% VDD, 1.41% VSS | 2.25% |
| Pixel tests per cycle, workload | 255.9 | 255.9 | at least 230 |

The hold cell and cell counts come from `make top-hold-record` (`runs/hold/release_1.0_final_FF.txt` and `runs/hold/release_1.1_final_FF.txt`), the rest from the sign-off reports and the flat timing check of runs 036 and 038.

What changed, in `tools/layout_settings.tcl`, `flow/rast_top/eco.tcl` and `flow/rast_top/config.mk` (run record `runs/037_hold_record.rst`):

- A record of release 1.0's top (`make top-hold-record`, `flow/common/hold_record.tcl` and `.py`) found every one of its 16,682 hold cells leaving at least 10 ps of hold slack at FF, the stages inside one clock group meeting hold with no hold cell at all, and the queue SRAM inputs needing 24 to 31 ps (by clock group, on average) but getting 50 to 60. The router's hold repair kept that slack in hand by default. Every repair of the top now repairs setup first and then hold, and hold only at the ends that miss the margin, only up to it.
- The hold pass alone may use the kit's delay cells HB1xp67 to HB4xp67 (LVT); one delay cell now pads an SRAM input where two to four buffers stood. Every other repair still bars them, and all other `xp` cells stay barred.
- The ECO repairs hold to 12 ps (`ECO_HOLD_MARGIN`), because sign-off reads the strip and SRAM branches of the clock tree later than the flow's extraction; it takes up to three rounds of repair and routing where an end is under 5 ps once routed.
- Not changed: the clock groups' targets, the SRAMs' clock advance, the scan walk, the port registers and the broadcast buses' buffering. Setup at sign-off is now +4.1 ps on `depth_valid` into a strip register, through a delay cell that the ECO put in for hold (50 ps at SS).

The top's power at SS is a conservative sum. Of run 038's 287.09 mW, 123.24 mW is the top's own instances by Liberty (97.08 mW of it the SRAMs' own Liberty power, 12.21 mW the clock network, 9.59 mW the flip-flops and 4.35 mW the other logic; the SRAMs' share summed from sign-off's per-instance table), 51.85 mW the eight slices at their own run's 6.48 mW, and 112 mW the specification's per-macro SRAM figures (6 mW for each of the eight 256x256 and 4 mW for each of the sixteen 256x128 macros), which sign-off adds to each SRAM instance on top of its Liberty power. The SRAMs are therefore counted twice, once by Liberty and once by the specification's figure. Release 1.0's 287.45 mW split the same way into 123.6, 51.85 and 112 mW (97.1 SRAM Liberty, 12.2 clock network, 9.6 flip-flops).

### Targets of the specification

| Target | Specification | Slice | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | **PASS**, 28 checks | **PASS**, 30 checks on the ECO top of release 1.2 and 30 on release 1.1's top, `levels` with the slice's own run | sign-off, run 040 |
| Core clock 1.45 GHz: setup at SS | slack >= 0 | +12.0 ps | +4.1 ps (slices as Liberty models); +8.5 ps flat | sign-off `slack`; flat timing check |
| AHB-Lite clock 800 MHz, asynchronous | timed, crossings synchronised | | met within the setup slack above; `crossings` passes | sign-off `slack`, `crossings` |
| Scan shift 200 MHz | timed in mode `shift` | passes | setup +3,441.1 ps flat, hold +7.3 ps flat | sign-off `slack`; flat timing check |
| Hold at FF | slack >= 0 | +7.2 ps | +4.0 ps; +7.3 ps flat in `func` and `shift` | sign-off; flat timing check |
| Uncertainty | setup 3% of the period, hold 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | sign-off `sdc` |
| Insertion delay | <= 650 ps from `clk` to every flop and SRAM | inside the flat figure | 567.1 ps latest at SS (mean 520.6; 434.2 TT, 363.5 FF) | flat timing check |
| Skew | <= 120 ps | | 102.6 ps at SS, SRAMs and slice flops included | flat timing check |
| Port budgets | 275 ps primitives, 345 ps depth updates and coverage, 560 ps AHB-Lite | the slice's own budgets (`doc/flow.rst`) | as specified, counted from the mean arrival (490.4 ps at SS); port registers within 27.0 ps of it (5% allowed) | sign-off `sdc`, `constrained`, `clocks` |
| SLVT share | <= 28% of cells at each level | 12.2% | 16.0% | flat timing check |
| Static IR drop at SS | 3% per rail, shared as 0.75% slice and 2.25% top | 0.35% (VSS), 0.32% (VDD) | 1.67% (VDD), 1.41% (VSS), fed at the assumed 40 um bumps | sign-off `ir` |
| Slice utilization | 62% | outline from 62%; 69.4% in the final layout | | floorplan check |
| Channels between slices | <= 12 um | | 4.32 um between columns, 9.6 um between rows | floorplan check |
| Outline | about 1.6:1, fixed at RTL freeze; die area at most 7,247 um^2 slice, 205,705 um^2 top | 97.956 x 73.98 um, 7,246.8 um^2 | 573.696 x 358.56 um (1.6:1), 205,704 um^2 | sign-off `goals` |
| Routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | top layer M6 | top layer M7; M8, M9 supply only | floorplan check |
| Macros | 24 SRAMs, eight slice instances | | 8 slices, 8 x 256x256 and 16 x 256x128 SRAMs where planned | floorplan check, sign-off `macros` |
| Pixel tests per cycle | 256 peak; at least 230 on the workload | | 255.8 on the patched bench's workload run (255.9 on the frozen bench) | sign-off `bench` |
| Queue read to coverage port | <= 8 cycles | | 6 in every bench run | the bench's `queue_latency` check, in sign-off `bench` and `gatesim` |
| Register file | four read ports, one write port, written data readable next cycle; every port reported at SS and FF | setup +59.1 ps at SS, hold +16.9 ps at FF, least of all ports | | `make slice-prf-ports` (`runs/signoff/prf_ports_038.txt`) |
| Cells | about 300,000 placed; estimates 34,000 slice, 30,000 top; top synthesis at most 1.5 x 60,000 | 25,229 synthesized, 29,916 final | 54,046 synthesized, 75,238 final (6,388 of them hold cells); 314,566 final in all | sign-off `size`; flow reports; `make top-hold-record` |
| Full scan and clock gating | both levels | 4 chains of 1,626 to 1,627 flip-flops | 13 own chains of 48 to 1,188; 45 chains at the ports | floorplan check, scan shift check |
| Scan chain length | at most 1,700 flip-flops, the top's own shorter than the slice's longest | 1,627 | 1,188 | floorplan check |
| Spare cells | about 1% of the cell area, spread, fixed, tied, outputs open | 30 groups, 0.94%, every cell within 10.7 um | 84 groups, 1.08%, every cell outside the trunk corridor within 34.0 um | floorplan check |
| Coverage | 90% of lines and branches | 100%, 100% | 99.6%, 99.6%, on the patched copy as on the frozen RTL | sign-off `coverage` (items in its reports of run 040; the excerpt shows the check's PASS) |
| Equivalence of the last netlist | proved | proved by the equivalence tool and by sign-off | proved by the equivalence tool through the synthesized netlist, and by sign-off's `equiv` and `rtl`; `rtl`'s report rests 2 of 52,254 compare points on 20,000 random cycles (`u_front.u_tile_test.first_pass[0]` and `[1]`), so its part is not a full proof | equivalence check; sign-off |
| Hand-off | GDS, LEF, SS and FF models, register file port report | in `build/handoff/rast_slice` | in `build/handoff/rast_top`, with TT models and pin summaries | `make handoff`, manifest |

**Closed:** CI under 60 minutes alone with the grade: `.ci/run` with an empty HOME in a clean clone of 52e1387, which runs release 1.1 and 1.2's part and the grade's part side by side, passed in 2,871 s (47.9 minutes) with nothing else running on the machine (`runs/045_release.rst`); release 1.3 (8eb3608), the 1.50 GHz grade of both levels beside release 1.2, whose whole `make signoff` passed from a clean clone in run 045, with the grade signed off with the release bars, drop-in for release 1.2 by the exact comparison of abstracts, supply straps and feed points, with every own check of release 1.2 run on it, and release 1.2 rebuilt byte for byte beside it; the correlation tool and its records; release 1.2's narrow AHB reads as a patch on a copy of the frozen sources, with their tests failing on the frozen slave, and as a metal-only change of release 1.1's routed top (three spare cells, ten nets, M1 to M3), signed off with its own configuration, its goals and the own checks; the RTL of both levels at full size with its testbench, coverage and mutant checks; both levels signed off with the release bars on the release commit from a clean clone; both levels routed with no router DRC violation; the equivalence tool's proof of both final netlists; the flat timing of the top in both modes at SS and FF with insertion delay, skew, SLVT share and the clock arrival at every corner; the scan shift and four-state checks; the floorplan checks with the chain bound and the spare cells; the register file port report; the hand-off set with its manifest and the integration notes; release 1.1's three bounds (hold cells, final top cells, top power), with the record of release 1.0's hold cells that led to the change.

**Open:** nothing is listed in `signoff/pending`. These limits stand and are written down where they apply:

- The grade misses the correlation target of 3 ps in five classes, each on the side where the flow reads worse than sign-off (table above): the slice's coverage and scan outputs by 24.8 ps and the top's slice pins in hold by 30.2 ps, through the router's timer; the top's strip and other classes, the slice's fine evaluators and other class by 3.3 to 5.4 ps.
- The grade's flat hold at FF is +0.2 ps, on the top's `scan_in[35]` into its chain head in the functional mode, against the flat check's own mean-arrival reference; sign-off reads that path at +7.4 ps. The grade's top keeps +5.5 ps of hold at sign-off, on a scan hop in a queue (`u_back.g_queue[0].u_right.hold_last` into the scan input of `u_back.g_queue[0].u_left.read_pointer[2]`).
- The grade's ECO repairs on the router's own extraction, not on the final OpenROAD SPEF, and covers the difference with the measured margins; the ECO's view was compared with sign-off on the 200 worst hold endpoints of one layout (042b), not endpoint by endpoint on the final layout.
- The grade's first layouts (042a) were made before the grade's plan was written, with release 1.2's settings; the plan was checked against them.
- CI was timed alone on 52e1387, not on the release commit 8eb3608, whose CI runs the same targets one after the other (62.9 minutes on 8643655, partly beside other runs). 52e1387 changes only the order of CI's targets and how a stamp file is written, and make signoff's results do not depend on either; make signoff was not run again on it.

- Release 1.2's new wires lie partly outside the DRC windows that sign-off drew: one window covers the spare group and the lower part of the wires, and the slave's end of them (x = 2 to 5 um, y = 70 to 75 um) is judged by the router's own DRC count alone (`runs/039_eco_layout.rst`).
- The patched bench reads lane 3 of every register only as zero (no count reaches 2^24 in a short run) and sends narrow reads only as NONSEQ transfers (`doc/testbench.rst`, Release 1.2).

- The SRAMs have typical-only timing and power views, which every corner uses with a 10% derate. The paths through the SRAMs, their power and their share of the IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws (418 of the top's 2,088, 36 of the slice's 80), not on the whole die.
- The kit has no LVS deck and no antenna rules: sign-off traced the GDS's wires to the cells' pins and extracted no device, and no antenna check ran.
- Each sign-off mutant check passes with one survivor that no port shows (`doc/testbench.rst`, Surviving mutants).
- No ATPG pattern set is made; the scan shift check flushes every chain.
- The top's setup slack at sign-off fell from +13.4 ps in release 1.0 to +4.1 ps (`depth_valid` into `u_back.u_depth.update_idle`), through a delay cell that the ECO put on that port path for hold; the flow's own timing read the path at +17.9 ps, 13.8 ps better than sign-off.
- The ECO's hold margin of 12 ps rests on one measured difference between the flow's extraction and sign-off's (7.4 ps on a scan hop into a strip register, run 037c). A layout whose clock tree changes may differ by more; sign-off's `slack` check, not the flow, decides.
- Up to run 034 the top's sign-off fed its grid over the whole length of every M9 strap (0.90% VDD, 0.80% VSS in run 034), which understated the drop; since run 035 it feeds the grid at the bumps that the floorplan assumes.

## Release contents and rebuild

The release is the commit above; nothing built is committed. From a clean clone:

    make signoff     # both levels from the RTL to GDS, release 1.2's metal-only change of the top, the 1.50 GHz grade
                     # of both levels, their views, the register file reports, both hand-off sets, the sign-off command
                     # with --release on release 1.2's three levels and the grade's two, then the own checks of both
    make handoff     # only the hand-off set, from what the build holds (building what is missing)

`make handoff` writes, for each level, into `build/handoff/rast_top` (release 1.2's ECO top) and `build/handoff/rast_slice`: the GDS (the top with the slices merged in), the abstract LEF, Liberty models at SS, TT and FF (one corner per session, from the SDC without its driving cell), the final netlist, the SPEF, the SDC of modes `func` and `shift`, a pin summary, and for the slice the register file port report at SS and FF; `build/handoff/MANIFEST.txt` lists each file with its size, SHA-256 and the commit it was built from. Release 1.1's set is gathered beside it into `build/handoff_release_1.1`, and the manifest marks each file of release 1.2 as the same as there or changed. `make grade-handoff` gathers the grade's set in the same form into `build/handoff_1g50`, with a manifest that marks each file as the same as release 1.2's or changed. Run 045 took 158.5 minutes on this machine's 15 cores, with an empty `build/`, layouts at 8 threads, the two slices' and then two tops' sign-off runs side by side at 5 threads each, and the ECO top's alone at 8 (three top sign-offs side by side ran out of the machine's 47 GB in run 043). `doc/integration.rst` says how each view was made and which of them this repository reads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rast_pkg.sv` holds the sizes and layouts |
| `tb/`, `tests/` | top-level testbench and reference model, unit testbenches, test cases, simulation models of the SRAMs and the clock gate |
| `grade/` | the 1.50 GHz grade: its make targets, plan, design description writer and path classes |
| `eco/` | release 1.2: the patch of the change, its plan, the spare connection list, the cone target, the design description writer, the endpoint comparison |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree and ECO scripts of both levels, and the hand-off scripts (manifest, pin summary, feed points) |
| `tools/` | everything that names the installed tools: make include, synthesis script, repair settings, equivalence script, versions, which tool runs each step (see `tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configuration of each level, the specification's limits, the top's supply feed points (generated), open items |
| `checks/` | the project's own checks: floorplan and scan targets, router DRC count, scan shift, four-state reset, flat timing |
| `doc/` | specification, interface, integration notes, floorplan, flow, testbench plan, design review |
| `runs/` | the run table, a record of each run that decided something, the sign-off figures and excerpts, and the excerpt script |

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` is made on first use.

    make test            # the CI test, release 1.1 and 1.2's part and the grade's part side by side: function, both levels to GDS, the top's hand-off views, layout and early sign-off, own checks, release 1.2's function, layout stage, layout checks, equivalence and digests, and the grade's layouts with their layout checks, equivalence and drop-in comparison
    make slice-final     # slice to GDS
    make slice-views     # slice LEF, Liberty and merge GDS for the top
    make top-final       # top to GDS, with its netlist, SDC and SPEF
    make top-views       # the top's abstract LEF and Liberty models at SS, TT and FF, for integration
    make signoff         # every level from its sources, the sign-off command on both with --release, then the own checks
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC, pin summary and port report of both levels, with a manifest, in build/handoff
    make top-sources     # rewrite signoff/rast_top.sources.toml, the top's supply feed points, after a floorplan change
    make eco-source      # release 1.2: the patched copy of rtl, tb, tests and designs in build/eco/src
    make eco-cone        # the registers that the patch changes, against release 1.1's synthesized top
    make eco-layout      # the metal-only change of release 1.1's final top, into build/eco/final
    make eco-views       # the ECO top's LEF and Liberty models
    make eco-checks      # the own checks of the ECO top; eco-timing compares release 1.1's worst endpoints
    make grade-slice     # the 1.50 GHz grade's slice to GDS and views, under build/1g50
    make grade-top       # the grade's top to GDS and views
    make grade-checks    # the grade's own checks and the drop-in comparison with release 1.2
    make grade-correlation  # the flow against sign-off on the grade's final layouts, endpoint by endpoint
    make release-1.2-check  # release 1.2's final files against the digests of run 040

The CI entry point `.ci/run` installs what it uses and calls `make test`.
