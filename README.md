# Barmouth-RAST

Barmouth-RAST is the stereo tile rasterizer of a VR desktop GPU, hardened on ASAP7 as a two-level macro with a 1.45 GHz core clock, in a second grade at 1.50 GHz and in a compact derivative for a smaller slot. The top level `rast_top` takes one primitive per cycle, bounds both views as one disparity-widened region, walks it one 16x16 tile per cycle, rejects tiles against coarse depth (eight 256x256 SRAM macros) and queues the survivors per slice and view (sixteen 256x128 macros). Eight instances of the hardened slice `rast_slice` each test one 4x4 pixel group per view per cycle, 256 pixel tests per cycle in all, and send coverage to the shader clusters, and software controls the block over AHB-Lite on an asynchronous 800 MHz clock.

![routed top](doc/images/rast_top.png)

The routed top of release 1.1 (run 038), 573.7 x 358.6 um, with the eight slices in two rows east of the front end and the coarse depth column. Releases 1.2 and 1.5 change short nets at its west edge in metal alone, which the picture does not show apart.

## Targets

Release 1.5 delivers three products: the block at 1.45 GHz, its 1.50 GHz grade and the compact derivative for a slot of at most 180,000 um^2 (Barmouth-RAST specification, Speed grades and Compact derivative).

| Target | Specification | 1.45 GHz | 1.50 GHz grade | Compact derivative |
|---|---|---|---|---|
| Sign-off with `--release` | SIGNOFF PASS | PASS: slice (28 checks), top (31) | PASS: slice (28), top (31) | PASS: top (31), on the 1.45 GHz slice |
| Setup at SS (slice, top; flat) | slack >= 0 | +12.0, +4.1; +8.5 ps | +14.9, +9.4; +9.4 ps | +12.0, +13.3; +10.2 ps |
| Hold at FF (slice, top; flat) | slack >= 0 | +7.2, +4.0; +7.3 ps | +7.1, +5.5; +0.2 ps | +7.2, +8.3; +4.1 ps |
| Insertion delay, skew (flat) | at most 650, 120 ps | 567.1, 102.6 ps | 555.3, 81.6 ps | 587.0, 66.4 ps |
| SLVT share (top, slice) | at most 28% each | 16.0%, 12.2% | 23.0%, 11.7% | 18.4%, 12.2% |
| Static IR drop at SS (top) | 2.25% per rail | 1.67% VDD, 1.41% VSS | 1.70% VDD, 1.43% VSS | 1.36% VDD, 1.48% VSS |
| Power at SS on the workload | 287.45 mW (grade 297.36) | 286.66 mW | 291.76 mW | 248.22 mW |
| Power split: top's own by Liberty (SRAMs, clock, flops, other); slices; SRAMs by the specification | | 122.82 (97.06, 12.08, 9.44, 4.24); 51.85; 112 mW | 127.35 (100.43, 12.15, 9.97, 4.79); 52.42; 112 mW | 52.37 (26.92, 11.52, 9.47, 4.46); 51.85; 144 mW |
| SRAM activity (chip enable high) | | every macro clocked each cycle | as at 1.45 GHz | queues 11.33%, depth 22.89% (run 046) |
| Die, area, ratio | at most 205,705 um^2 (derivative 180,000), about 1.6:1 | 573.696 x 358.56 um, 205,704 um^2, 1.60:1 | as at 1.45 GHz | 641.358 x 276.48 um, 177,323 um^2, 2.32:1 by intent |
| Macros | 24 SRAMs, 8 slices (derivative 40 SRAMs) | 8 x 256x256, 16 x 256x128 | as at 1.45 GHz | 8 x 256x256, 32 x 256x64, clocks gated |
| Top cells (synthesized from release 1.5's RTL, final), cell area, wire | about 30,000 estimated | 54,364, 75,238; 11,678 um^2; 1.6386e6 um | 54,056, 76,217; 11,666 um^2; 1.6349e6 um | 54,202, 74,779; 11,612 um^2; 1.5707e6 um |
| Pixel tests per cycle; queue read to coverage | at least 230; at most 8 cycles | 255.8; 6 | 255.8; bench passes | 255.8; 6 |
| Metal change of release 1.5: cells added, removed, moved or resized; nets rerouted | | 0; 4 | 0; 4 | 0; 4 |

Every figure comes from run 051, `make signoff` in a clean clone of release 1.5's commit 588b4bf: sign-off's reports of both slices and the three tops, and the own checks' flat timing (insertion delay, skew, SLVT shares). The final cell counts are the flow's, of the tops that release 1.5 changes with no cell added or removed (runs 040, 045 and 048). The power split was summed from sign-off's per-instance table by `runs/power_split.py`; the slices' share and the specification's SRAM figures are sign-off's. The derivative's SRAM activity was counted by its memory models in run 046. The grade's outline, pins, M8 and M9 straps and feed points equal the 1.45 GHz block's (`make dropin-check`). The full tables are in Barmouth-RAST releases (`doc/releases.rst`).

## Status

**Release 1.5 is commit 588b4bf.** Its three tops are those of releases 1.2, 1.3 and 1.4, each changed in metal alone on one spare AND2 so that a register read's data holds through a core reset (Integration notes, Changes in release 1.5); the slices are those of releases 1.2 and 1.3. Run 051 (`runs/051_release.rst`, excerpt `runs/signoff/release_051.txt`) is `make signoff` in a clean clone of 588b4bf: SIGNOFF PASS with `--release` on both slices and the three tops, every own check passed, and releases 1.2's 12 and 1.3's 8 final files equal their digests. `make handoff` gathers the three sets.

Release 1.0 is commit 3cef64d, 1.1 is 600e1e3, 1.2 is 92bd142, 1.3 is 8eb3608 and 1.4 is 668c8af. Their tops can return a wrong word for a read that a core reset meets (Barmouth-RAST interface, Resets).

### Closed

- Release 1.5 (588b4bf, run 051): the three products meet every target in the table; the bench's reads under a core reset, which fail on release 1.2's RTL, pass on release 1.5's.
- Release 1.4 (668c8af, run 048) added the compact derivative, release 1.3 (8eb3608, run 045) the 1.50 GHz grade as a drop-in for the 1.45 GHz block, release 1.2 (92bd142, run 040) narrow AHB reads by a metal-only change, and release 1.1 (600e1e3, run 038) met its bounds.
- CI removes each level's stage databases before its layout checks, which holds its build to 21.3 GiB at most (run record 049).

### Open

Nothing is listed in `signoff/pending`. The standing limits are in Barmouth-RAST releases, Standing limits; the main ones:

- CI is not shown to run under 60 minutes: the landing CI of 907245a passed in 3,862 s, and that of 588b4bf, with the same test targets, in 2,798 s; CI of f50781b took 3,726 s, partly beside a top sign-off (run record 049). None was timed alone here.
- The 1.45 GHz and the grade's tops routed the register block's core reset branch again on M2 to M6 for release 1.5, so their frozen layers start at V6.
- The slave loads its address fields during `hresetn` if the bus presents a transfer then, which AHB-Lite does not allow; no test drives that.
- The reads under a core reset are zero-delay simulation at sampled phases; they show the value returned, not metastability.
- The derivative misses the 3 ps correlation target in two classes, slice pins in hold by 31.3 ps and other in setup by 5.7 ps, and the grade by up to 30.2 ps, all with the flow pessimistic.
- The derivative's clock check judges no edge at time 0 and none in a run with `+macro_clock_off`, which the scan shift passes.
- The grade's flat hold at FF is +0.2 ps on `scan_in[35]`, which sign-off reads at +7.4 ps.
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
