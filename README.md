# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock, in a second grade at 1.50 GHz and in a compact derivative for a smaller slot. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` each test one 4x4 pixel group per view per cycle, 256 pixel tests per cycle in all, and send coverage to the shader clusters, and software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top of release 1.1 (run 038), 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column.

## Targets

| Target | Specification | Release 1.2 (1.45 GHz) | 1.50 GHz grade (release 1.3) | Compact derivative (release 1.4) |
|---|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS | PASS: slice, release 1.1's top, ECO top | PASS: slice, top | PASS: top, on release 1.2's slice |
| Setup at SS (slice, top; flat) | slack >= 0 | +12.0, +4.1; +8.5 ps | +14.9, +9.4; +9.4 ps | +12.0, +13.3; +10.2 ps |
| Hold at FF (slice, top; flat) | slack >= 0 | +7.2, +4.0; +7.3 ps | +7.1, +5.5; +0.2 ps | +7.2, +8.3; +4.1 ps |
| Insertion delay, skew | at most 650, 120 ps | 567.1, 102.6 ps | 555.3, 81.6 ps | 587.0, 66.4 ps |
| SLVT share (top, slice) | at most 28% each | 16.0%, 12.2% | 23.0%, 11.7% | 18.4%, 12.2% |
| Static IR drop at SS (top) | 2.25% per rail | 1.67% VDD, 1.41% VSS | 1.70% VDD, 1.43% VSS | 1.36% VDD, 1.48% VSS |
| Power at SS on the workload | 287.45 mW (grade 297.36) | 286.66 mW | 291.76 mW | 248.22 mW (plan 249.8) |
| Power split: top's own by Liberty (SRAMs, clock, flops, other); slices; SRAMs by the specification | | 123.24 (97.08, 12.21, 9.59, 4.35); 51.85; 112 mW | 127.35 (100.43, 12.16, 9.97, 4.79); 52.42; 112 mW | 52.37 (26.92, 11.52, 9.47, 4.46); 51.85; 144 mW (plan 26.9, 13.0, 9.6, 4.4) |
| SRAM activity (chip enable high) | | every macro clocked each cycle | as release 1.2 | queues 11.33%, depth 22.89% (run 046) |
| Die, area, ratio | at most 205,705 um^2 (derivative 180,000), about 1.6:1 | 573.696 x 358.56 um, 205,704 um^2, 1.60:1 | as release 1.2 | 641.358 x 276.48 um, 177,323 um^2, 2.32:1 by intent |
| Macros | 24 SRAMs, 8 slices (derivative 40 SRAMs) | 8 x 256x256, 16 x 256x128 | as release 1.2 | 8 x 256x256, 32 x 256x64, clocks gated |
| Top cells (synthesized, final), cell area, wire | about 30,000 estimated | 54,216, 75,238; 11,677.9 um^2; 1.6385e6 um | 76,217 final; 11,666 um^2; 1.6349e6 um | 54,230, 74,779; 11,611.8 um^2; 1.5706e6 um |
| Pixel tests per cycle; queue read to coverage | at least 230; at most 8 cycles | 255.8; 6 | 255.8; bench passes | 255.8; 6 |
| Release 1.5's metal change (run 049, `--record`): sign-off; setup, hold; power; cells changed, nets rerouted | SIGNOFF PASS | PASS; +4.1, +4.0 ps; 286.66 mW; 0, 4 | PASS; +9.4, +5.5 ps; 291.76 mW; 0, 4 | PASS; +13.3, +8.3 ps; 248.22 mW; 0, 4 |

Release 1.2's figures come from run 040, the grade's from run 045 and the derivative's from run 048, the clean clone's `make signoff` of release 1.4, which also rebuilt release 1.2 and the grade with every figure unchanged; the derivative's SRAM activity was counted by its memory models in run 046, and its power split comes from the per-instance power of run 048's sign-off. The grade's outline, pins, M8 and M9 straps and feed points equal release 1.2's (`make dropin-check`). The full tables are in Barmouth-RAST releases (`doc/releases.rst`).

## Status

**Release 1.5 is not declared.** It holds a register read's data through a core reset in all three products, as a patch on the copies of releases 1.2 and 1.4 (`mend/release_1.5.patch`) and a metal-only change of each routed top on one spare AND2 (Integration notes, Changes in release 1.5). Run 050 (`runs/050_release.rst`, excerpt `runs/signoff/release_050.txt`), `make signoff` in a clean clone of eeeb302, failed: the kernel's out-of-memory killer ended the 1.45 GHz top's sign-off while it ran beside the grade's. Both slices, the grade's top and the derivative's top passed sign-off with `--release` there, with every figure equal to run 049's, and every own check of the three products passed, with releases 1.2's 12 and 1.3's 8 final files equal to their digests. Run 050b then signed off the 1.45 GHz top alone in the same clone and build: SIGNOFF PASS with `--release`, 31 checks, with run 049's figures. `make signoff` now signs off the tops one at a time (ae56de4); a whole run of it in a clean clone has not been made.

Release 1.0 is commit 3cef64d, 1.1 is 600e1e3, 1.2 is 92bd142, 1.3 is 8eb3608 and **release 1.4 is 668c8af**. Release 1.2 stays the product at 1.45 GHz, release 1.3 adds the 1.50 GHz grade of both levels, and release 1.4 adds the compact derivative `rast_top_compact` for a slot of at most 180,000 um^2, on release 1.2's slice (Barmouth-RAST specification, Speed grades and Compact derivative). Run 048 (`runs/048_release.rst`, excerpt `runs/signoff/release_048.txt`) is `make signoff` in a clean clone of 668c8af: SIGNOFF PASS with `--release` on all six levels, every own check passed, and release 1.2's 12 and the grade's 8 final files equal to their digests.

### Closed

- Release 1.5's change (runs 049 and 050): the bench's reads under a core reset fail on release 1.2's RTL and pass on the patched RTL; the three changed tops are laid out with no cell added, removed, moved or resized, and every figure of the table stays as before.
- Release 1.4 (668c8af): the derivative meets every target in the table (runs 046 and 048).
- Release 1.3 (8eb3608) passed `make signoff` whole, with the grade drop-in for release 1.2 (run 045).
- Release 1.2 (92bd142) takes narrow AHB reads by a metal-only change of release 1.1's top (run 040), and release 1.1 (600e1e3) meets its bounds (run 038).
- Every own check passes on all three products and on release 1.5's three changed tops (run 050).
- CI removes each level's stage databases before its layout checks, since CI of 4fbd742 ran out of disk; CI of b4065de passed with its build at most 15.1 GiB, against 31 GB before (run record 048).

### Open

Nothing is listed in `signoff/pending`. The standing limits are in Barmouth-RAST releases, Standing limits; the main ones:

- Release 1.5 is not declared: no `make signoff` in a clean clone has passed whole on it (run 050 lost the 1.45 GHz top's sign-off to memory).
- CI runs over 60 minutes: CI of f50781b passed in 3,726 s, partly beside a top sign-off (run record 049), and the landing CI of 907245a, with the same targets, in 3,862 s. It was not timed alone here.
- Release 1.5 routes the register block's core reset branch again on M2 to M6 in the 1.45 GHz and the grade's tops, so their frozen layers start at V6; the slave still loads its address fields if the bus presents a transfer during `hresetn`, which AHB-Lite does not allow and no test drives; the reads under a core reset are zero-delay simulation at sampled phases.
- The derivative misses the 3 ps correlation target in two classes, slice pins in hold by 31.3 ps and other in setup by 5.7 ps, and the grade by up to 30.2 ps, all with the flow pessimistic.
- The derivative's clock check judges no edge at time 0 and none in a run with `+macro_clock_off`, which the scan shift passes.
- The grade's flat hold at FF is +0.2 ps on `scan_in[35]`, which sign-off reads at +7.4 ps.
- CI with the disk removals was not timed alone (2,927 s beside other runs); CI of d5d5542 passed alone in 2,850 s.
- SRAM views are typical only, DRC runs on sign-off's windows, the kit has no LVS deck or antenna rules, and no ATPG pattern set is made.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. `build/` is made on first use.

    make test               # CI: release 1.1, 1.2 and 1.5 beside the grade's and the derivative's chains
    make signoff            # every level from its sources, sign-off of release 1.5's levels with --release, own checks, digests
    make slice-final        # slice to GDS; slice-views for its LEF and Liberty
    make top-final          # top to GDS; top-views for its LEF and Liberty
    make eco-layout         # release 1.2's metal-only change of the top; eco-checks
    make grade-top          # the 1.50 GHz grade, in build/1g50; grade-checks
    make compact-top        # the derivative's top, in build/compact; compact-checks, compact-unit
    make mend-layout        # release 1.5's change of release 1.2's top; grade- and compact-mend-layout, mend-checks-all
    make handoff            # release 1.5's three hand-off sets; handoff-1.2, grade-handoff, compact-handoff the earlier ones

The CI entry point `.ci/run` installs what it uses and calls `make test`. Every target, the releases, their rebuild and the hand-off sets are described in Barmouth-RAST releases (`doc/releases.rst`), and what a chip integrator needs is in the Integration notes (`doc/integration.rst`).
