# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock, in a second grade at 1.50 GHz and in a compact derivative for a smaller slot. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` each test one 4x4 pixel group per view per cycle, 256 pixel tests per cycle in all, and send coverage to the shader clusters, and software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top of release 1.1 (run 038), 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column.

## Targets

| Target | Specification | Release 1.2 (1.45 GHz) | 1.50 GHz grade (release 1.3) | Compact derivative (release 1.4) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with `--release` | PASS, slice, release 1.1's top and ECO top | PASS, slice and top | PASS, 28 checks, not yet with `--release` in a clean clone |
| Setup at SS (slice, top; flat) | slack >= 0 | +12.0, +4.1; +8.5 ps | +14.9, +9.4; +9.4 ps | release 1.2's slice, +13.3; +10.2 ps |
| Hold at FF (slice, top; flat) | slack >= 0 | +7.2, +4.0; +7.3 ps | +7.1, +5.5; +0.2 ps | release 1.2's slice, +8.3; +4.1 ps |
| Insertion delay | at most 650 ps | 567.1 ps | 555.3 ps | 587.0 ps |
| Skew | at most 120 ps | 102.6 ps | 81.6 ps | 66.4 ps |
| SLVT share (top, slice) | at most 28% at each level | 16.0%, 12.2% | 23.0%, 11.7% | 18.4%, 12.2% |
| Static IR drop at SS (top) | 2.25% per rail | 1.67% VDD, 1.41% VSS | 1.70% VDD, 1.43% VSS | 1.36% VDD, 1.48% VSS |
| Power at SS on the workload | 287.45 mW at 1.45 GHz, scaled with the clock for the grade | 286.66 mW | 291.76 mW, bound 297.36 mW | 248.22 mW (plan 249.8) |
| Die size and area | at most 205,705 um^2 (derivative 180,000 um^2) | 573.696 x 358.56 um, 205,704 um^2 | equal to release 1.2's | 641.358 x 276.48 um, 177,323 um^2 |
| Outline ratio | about 1.6:1 (derivative 2.32:1 by intent) | 1.6:1 | equal to release 1.2's | 2.32:1 |
| Macros | 24 SRAMs, eight slices (derivative 40 SRAMs) | 8 slices, 8 x 256x256 and 16 x 256x128 SRAMs | as release 1.2 | 8 slices, 8 x 256x256 and 32 x 256x64 SRAMs, clocks gated |
| Cells, top final | about 300,000 in all (top estimate 30,000) | 75,238 | 76,217 | 74,779 |
| Pixel tests per cycle | at least 230 on the workload | 255.8 | 255.8 | 255.8 |
| Queue read to coverage | at most 8 cycles | 6 | sign-off `bench` passes | 6 |

Release 1.2's figures come from run 040, the grade's from run 045 and the derivative's from run 046c and its sign-off (commit 5b1b867). The grade's outline, pins, M8 and M9 straps and feed points equal release 1.2's (`make dropin-check`). The full tables are in Barmouth-RAST releases (`doc/releases.rst`).

## Status

Release 1.0 is commit 3cef64d, release 1.1 is 600e1e3, release 1.2 is 92bd142 and release 1.3 is 8eb3608. Release 1.2 stays the product at 1.45 GHz, and release 1.3 adds the 1.50 GHz grade of both levels beside it, with the same function, footprint, pins and supplies (Barmouth-RAST specification, Speed grades).

Release 1.4, the compact derivative `rast_top_compact` for a slot of at most 180,000 um^2, is not declared yet (Barmouth-RAST specification, Compact derivative). Its third layout, run 046c (`runs/046_compact_layouts.rst`), meets every target in the table, and its whole sign-off on that layout gave SIGNOFF PASS with 28 checks, run without `--release` outside a clean clone, where the lock cannot be read, and with release 1.2's slice signed off in the same build (excerpt `runs/signoff/compact_046c.txt`). No `make signoff` of a clean clone has yet run with the derivative, so release 1.4 waits for one, which must also rebuild release 1.2 and the grade to their digests.

### Closed

- Release 1.3 (8eb3608) passed `make signoff` whole in a clean clone, with the grade drop-in for release 1.2 and release 1.2's 12 final files equal to run 040's digests (run 045).
- Release 1.2 (92bd142) takes narrow AHB reads by a metal-only change of release 1.1's top (run 040), and release 1.1 (600e1e3) meets its bounds (run 038).
- Every own check passes on releases 1.2 and 1.3 (runs 040 and 045).
- The derivative's plan stands in the specification, written before its first layout (6996212).
- The derivative's layout of run 046c signs off with 28 checks, and its own checks and wrapper unit test pass (run 046).
- CI with the derivative's chains passed in 2,850 s (47.5 minutes) alone in a clean clone of d5d5542, and rebuilt release 1.2's 12 and the grade's 8 final files equal to their digests there (run record 046).

The details are in Barmouth-RAST releases.

### Open

Nothing is listed in `signoff/pending`. The full list of standing limits is in Barmouth-RAST releases, Standing limits (`doc/releases.rst`), and the main ones follow.

- Release 1.4 is not declared: no clean clone's `make signoff` has run with the derivative, and its sign-off has not read the lock or run with `--release`.
- The derivative misses the 3 ps correlation target in two classes, slice pins in hold by 31.3 ps and other in setup by 5.7 ps, with the flow pessimistic (run 046c).
- The derivative's clock check judges no edge at time 0 and none in a run with `+macro_clock_off`, which the scan shift passes (Barmouth-RAST testbench, Compact derivative).
- The grade misses the 3 ps correlation target by up to 30.2 ps, with the flow pessimistic (run 045).
- The grade's flat hold at FF is +0.2 ps on `scan_in[35]`, which sign-off reads at +7.4 ps (run 045).
- SRAM views are typical only, DRC runs on sign-off's windows, the kit has no LVS deck or antenna rules, and no ATPG pattern set is made.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` is made on first use.

    make test               # CI test, release 1.1 and 1.2's part beside the grade's and the derivative's
    make slice-final        # slice to GDS
    make slice-views        # slice LEF, Liberty and merge GDS
    make top-final          # top to GDS, netlist, SDC and SPEF
    make top-views          # top LEF and Liberty at SS, TT and FF
    make signoff            # every level from its sources, sign-off with --release, own checks
    make handoff            # hand-off set of both levels with a manifest, in build/handoff
    make top-sources        # rewrite the top's supply feed points after a floorplan change
    make eco-source         # release 1.2's patched sources in build/eco/src
    make eco-cone           # registers that the patch changes in release 1.1's synthesized top
    make eco-layout         # metal-only change of release 1.1's top
    make eco-views          # ECO top's LEF and Liberty
    make eco-checks         # ECO top's own checks, with eco-timing
    make grade-slice        # grade's slice to GDS and views, in build/1g50
    make grade-top          # grade's top to GDS and views
    make grade-checks       # grade's own checks and drop-in comparison
    make grade-correlation  # flow against sign-off on the grade
    make release-1.2-check  # release 1.2's final files against run 040's digests
    make release-1.3-check  # the grade's final files against run 045's digests
    make compact-source     # the derivative's sources in build/compact/src; compact-diff checks them
    make compact-top        # the derivative's top to GDS and views, on release 1.2's slice
    make compact-checks     # the derivative's own checks; compact-unit, its memory wrappers' unit test
    make compact-correlation  # flow against sign-off on the derivative
    make compact-handoff    # the derivative's hand-off set, in build/handoff_compact

The CI entry point `.ci/run` installs what it uses and calls `make test`. The releases, their rebuild, the hand-off set and the repository layout are described in Barmouth-RAST releases (`doc/releases.rst`), and what a chip integrator needs is in the Integration notes (`doc/integration.rst`).
