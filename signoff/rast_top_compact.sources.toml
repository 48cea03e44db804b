# Supply feed points of rast_top for sign-off's ir check: the bumps that the floorplan assumes, 40 um apart on each
# rail, VSS half a pitch off VDD, 16 um pads, three points on every M9 strap of the net under each pad
# (504 VDD and 460 VSS points).
# Generated: flow/common/power_sources_toml.py from the power_sources.toml that flow/rast_top/power_sources.tcl
# writes in the floorplan stage. Rewrite it with 'make top-sources'; 'make sources-check-top' fails when it differs.
[power]
sources.VDD = [["M9", 10.260, 4.667], ["M9", 10.260, 10.000], ["M9", 10.260, 15.333], ["M9", 42.660, 4.667], ["M9", 42.660, 10.000], ["M9", 42.660, 15.333], ["M9", 53.460, 4.667], ["M9", 53.460, 10.000], ["M9", 53.460, 15.333], ["M9", 85.860, 4.667], ["M9", 85.860, 10.000], ["M9", 85.860, 15.333], ["M9", 96.660, 4.667], ["M9", 96.660, 10.000], ["M9", 96.660, 15.333], ["M9", 129.060, 4.667], ["M9", 129.060, 10.000], ["M9", 129.060, 15.333], ["M9", 172.260, 4.667], ["M9", 172.260, 10.000], ["M9", 172.260, 15.333], ["M9", 204.660, 4.667], ["M9", 204.660, 10.000], ["M9", 204.660, 15.333], ["M9", 215.460, 4.667], ["M9", 215.460, 10.000], ["M9", 215.460, 15.333], ["M9", 247.860, 4.667], ["M9", 247.860, 10.000], ["M9", 247.860, 15.333], ["M9", 291.060, 4.667], ["M9", 291.060, 10.000], ["M9", 291.060, 15.333], ["M9", 323.460, 4.667], ["M9", 323.460, 10.000], ["M9", 323.460, 15.333], ["M9", 334.260, 4.667], ["M9", 334.260, 10.000], ["M9", 334.260, 15.333], ["M9", 366.660, 4.667], ["M9", 366.660, 10.000], ["M9", 366.660, 15.333], ["M9", 377.460, 4.667], ["M9", 377.460, 10.000], ["M9", 377.460, 15.333], ["M9", 409.860, 4.667], ["M9", 409.860, 10.000], ["M9", 409.860, 15.333], ["M9", 442.260, 4.667], ["M9", 442.260, 10.000], ["M9", 442.260, 15.333], ["M9", 453.060, 4.667], ["M9", 453.060, 10.000], ["M9", 453.060, 15.333], ["M9", 485.460, 4.667], ["M9", 485.460, 10.000], ["M9", 485.460, 15.333], ["M9", 496.260, 4.667], ["M9", 496.260, 10.000], ["M9", 496.260, 15.333], ["M9", 528.660, 4.667], ["M9", 528.660, 10.000], ["M9", 528.660, 15.333], ["M9", 571.860, 4.667], ["M9", 571.860, 10.000], ["M9", 571.860, 15.333], ["M9", 604.260, 4.667], ["M9", 604.260, 10.000], ["M9", 604.260, 15.333], ["M9", 615.060, 4.667], ["M9", 615.060, 10.000], ["M9", 615.060, 15.333], ["M9", 10.260, 44.667], ["M9", 10.260, 50.000], ["M9", 10.260, 55.333], ["M9", 42.660, 44.667], ["M9", 42.660, 50.000], ["M9", 42.660, 55.333], ["M9", 53.460, 44.667], ["M9", 53.460, 50.000], ["M9", 53.460, 55.333], ["M9", 85.860, 44.667], ["M9", 85.860, 50.000], ["M9", 85.860, 55.333], ["M9", 96.660, 44.667], ["M9", 96.660, 50.000], ["M9", 96.660, 55.333], ["M9", 129.060, 44.667], ["M9", 129.060, 50.000], ["M9", 129.060, 55.333], ["M9", 172.260, 44.667], ["M9", 172.260, 50.000], ["M9", 172.260, 55.333], ["M9", 204.660, 44.667], ["M9", 204.660, 50.000], ["M9", 204.660, 55.333], ["M9", 215.460, 44.667], ["M9", 215.460, 50.000], ["M9", 215.460, 55.333], ["M9", 247.860, 44.667], ["M9", 247.860, 50.000], ["M9", 247.860, 55.333], ["M9", 291.060, 44.667], ["M9", 291.060, 50.000], ["M9", 291.060, 55.333], ["M9", 323.460, 44.667], ["M9", 323.460, 50.000], ["M9", 323.460, 55.333], ["M9", 334.260, 44.667], ["M9", 334.260, 50.000], ["M9", 334.260, 55.333], ["M9", 366.660, 44.667], ["M9", 366.660, 50.000], ["M9", 366.660, 55.333], ["M9", 377.460, 44.667], ["M9", 377.460, 50.000], ["M9", 377.460, 55.333], ["M9", 409.860, 44.667], ["M9", 409.860, 50.000], ["M9", 409.860, 55.333], ["M9", 442.260, 44.667], ["M9", 442.260, 50.000], ["M9", 442.260, 55.333], ["M9", 453.060, 44.667], ["M9", 453.060, 50.000], ["M9", 453.060, 55.333], ["M9", 485.460, 44.667], ["M9", 485.460, 50.000], ["M9", 485.460, 55.333], ["M9", 496.260, 44.667], ["M9", 496.260, 50.000], ["M9", 496.260, 55.333], ["M9", 528.660, 44.667], ["M9", 528.660, 50.000], ["M9", 528.660, 55.333], ["M9", 571.860, 44.667], ["M9", 571.860, 50.000], ["M9", 571.860, 55.333], ["M9", 604.260, 44.667], ["M9", 604.260, 50.000], ["M9", 604.260, 55.333], ["M9", 615.060, 44.667], ["M9", 615.060, 50.000], ["M9", 615.060, 55.333], ["M9", 10.260, 84.667], ["M9", 10.260, 90.000], ["M9", 10.260, 95.333], ["M9", 42.660, 84.667], ["M9", 42.660, 90.000], ["M9", 42.660, 95.333], ["M9", 53.460, 84.667], ["M9", 53.460, 90.000], ["M9", 53.460, 95.333], ["M9", 85.860, 84.667], ["M9", 85.860, 90.000], ["M9", 85.860, 95.333], ["M9", 96.660, 84.667], ["M9", 96.660, 90.000], ["M9", 96.660, 95.333], ["M9", 129.060, 84.667], ["M9", 129.060, 90.000], ["M9", 129.060, 95.333], ["M9", 172.260, 84.667], ["M9", 172.260, 90.000], ["M9", 172.260, 95.333], ["M9", 204.660, 84.667], ["M9", 204.660, 90.000], ["M9", 204.660, 95.333], ["M9", 215.460, 84.667], ["M9", 215.460, 90.000], ["M9", 215.460, 95.333], ["M9", 247.860, 84.667], ["M9", 247.860, 90.000], ["M9", 247.860, 95.333], ["M9", 291.060, 84.667], ["M9", 291.060, 90.000], ["M9", 291.060, 95.333], ["M9", 323.460, 84.667], ["M9", 323.460, 90.000], ["M9", 323.460, 95.333], ["M9", 334.260, 84.667], ["M9", 334.260, 90.000], ["M9", 334.260, 95.333], ["M9", 366.660, 84.667], ["M9", 366.660, 90.000], ["M9", 366.660, 95.333], ["M9", 377.460, 84.667], ["M9", 377.460, 90.000], ["M9", 377.460, 95.333], ["M9", 409.860, 84.667], ["M9", 409.860, 90.000], ["M9", 409.860, 95.333], ["M9", 442.260, 84.667], ["M9", 442.260, 90.000], ["M9", 442.260, 95.333], ["M9", 453.060, 84.667], ["M9", 453.060, 90.000], ["M9", 453.060, 95.333], ["M9", 485.460, 84.667], ["M9", 485.460, 90.000], ["M9", 485.460, 95.333], ["M9", 496.260, 84.667], ["M9", 496.260, 90.000], ["M9", 496.260, 95.333], ["M9", 528.660, 84.667], ["M9", 528.660, 90.000], ["M9", 528.660, 95.333], ["M9", 571.860, 84.667], ["M9", 571.860, 90.000], ["M9", 571.860, 95.333], ["M9", 604.260, 84.667], ["M9", 604.260, 90.000], ["M9", 604.260, 95.333], ["M9", 615.060, 84.667], ["M9", 615.060, 90.000], ["M9", 615.060, 95.333], ["M9", 10.260, 124.667], ["M9", 10.260, 130.000], ["M9", 10.260, 135.333], ["M9", 42.660, 124.667], ["M9", 42.660, 130.000], ["M9", 42.660, 135.333], ["M9", 53.460, 124.667], ["M9", 53.460, 130.000], ["M9", 53.460, 135.333], ["M9", 85.860, 124.667], ["M9", 85.860, 130.000], ["M9", 85.860, 135.333], ["M9", 96.660, 124.667], ["M9", 96.660, 130.000], ["M9", 96.660, 135.333], ["M9", 129.060, 124.667], ["M9", 129.060, 130.000], ["M9", 129.060, 135.333], ["M9", 172.260, 124.667], ["M9", 172.260, 130.000], ["M9", 172.260, 135.333], ["M9", 204.660, 124.667], ["M9", 204.660, 130.000], ["M9", 204.660, 135.333], ["M9", 215.460, 124.667], ["M9", 215.460, 130.000], ["M9", 215.460, 135.333], ["M9", 247.860, 124.667], ["M9", 247.860, 130.000], ["M9", 247.860, 135.333], ["M9", 291.060, 124.667], ["M9", 291.060, 130.000], ["M9", 291.060, 135.333], ["M9", 323.460, 124.667], ["M9", 323.460, 130.000], ["M9", 323.460, 135.333], ["M9", 334.260, 124.667], ["M9", 334.260, 130.000], ["M9", 334.260, 135.333], ["M9", 366.660, 124.667], ["M9", 366.660, 130.000], ["M9", 366.660, 135.333], ["M9", 377.460, 124.667], ["M9", 377.460, 130.000], ["M9", 377.460, 135.333], ["M9", 409.860, 124.667], ["M9", 409.860, 130.000], ["M9", 409.860, 135.333], ["M9", 442.260, 124.667], ["M9", 442.260, 130.000], ["M9", 442.260, 135.333], ["M9", 453.060, 124.667], ["M9", 453.060, 130.000], ["M9", 453.060, 135.333], ["M9", 485.460, 124.667], ["M9", 485.460, 130.000], ["M9", 485.460, 135.333], ["M9", 496.260, 124.667], ["M9", 496.260, 130.000], ["M9", 496.260, 135.333], ["M9", 528.660, 124.667], ["M9", 528.660, 130.000], ["M9", 528.660, 135.333], ["M9", 571.860, 124.667], ["M9", 571.860, 130.000], ["M9", 571.860, 135.333], ["M9", 604.260, 124.667], ["M9", 604.260, 130.000], ["M9", 604.260, 135.333], ["M9", 615.060, 124.667], ["M9", 615.060, 130.000], ["M9", 615.060, 135.333], ["M9", 10.260, 164.667], ["M9", 10.260, 170.000], ["M9", 10.260, 175.333], ["M9", 42.660, 164.667], ["M9", 42.660, 170.000], ["M9", 42.660, 175.333], ["M9", 53.460, 164.667], ["M9", 53.460, 170.000], ["M9", 53.460, 175.333], ["M9", 85.860, 164.667], ["M9", 85.860, 170.000], ["M9", 85.860, 175.333], ["M9", 96.660, 164.667], ["M9", 96.660, 170.000], ["M9", 96.660, 175.333], ["M9", 129.060, 164.667], ["M9", 129.060, 170.000], ["M9", 129.060, 175.333], ["M9", 172.260, 164.667], ["M9", 172.260, 170.000], ["M9", 172.260, 175.333], ["M9", 204.660, 164.667], ["M9", 204.660, 170.000], ["M9", 204.660, 175.333], ["M9", 215.460, 164.667], ["M9", 215.460, 170.000], ["M9", 215.460, 175.333], ["M9", 247.860, 164.667], ["M9", 247.860, 170.000], ["M9", 247.860, 175.333], ["M9", 291.060, 164.667], ["M9", 291.060, 170.000], ["M9", 291.060, 175.333], ["M9", 323.460, 164.667], ["M9", 323.460, 170.000], ["M9", 323.460, 175.333], ["M9", 334.260, 164.667], ["M9", 334.260, 170.000], ["M9", 334.260, 175.333], ["M9", 366.660, 164.667], ["M9", 366.660, 170.000], ["M9", 366.660, 175.333], ["M9", 377.460, 164.667], ["M9", 377.460, 170.000], ["M9", 377.460, 175.333], ["M9", 409.860, 164.667], ["M9", 409.860, 170.000], ["M9", 409.860, 175.333], ["M9", 442.260, 164.667], ["M9", 442.260, 170.000], ["M9", 442.260, 175.333], ["M9", 453.060, 164.667], ["M9", 453.060, 170.000], ["M9", 453.060, 175.333], ["M9", 485.460, 164.667], ["M9", 485.460, 170.000], ["M9", 485.460, 175.333], ["M9", 496.260, 164.667], ["M9", 496.260, 170.000], ["M9", 496.260, 175.333], ["M9", 528.660, 164.667], ["M9", 528.660, 170.000], ["M9", 528.660, 175.333], ["M9", 571.860, 164.667], ["M9", 571.860, 170.000], ["M9", 571.860, 175.333], ["M9", 604.260, 164.667], ["M9", 604.260, 170.000], ["M9", 604.260, 175.333], ["M9", 615.060, 164.667], ["M9", 615.060, 170.000], ["M9", 615.060, 175.333], ["M9", 10.260, 204.667], ["M9", 10.260, 210.000], ["M9", 10.260, 215.333], ["M9", 42.660, 204.667], ["M9", 42.660, 210.000], ["M9", 42.660, 215.333], ["M9", 53.460, 204.667], ["M9", 53.460, 210.000], ["M9", 53.460, 215.333], ["M9", 85.860, 204.667], ["M9", 85.860, 210.000], ["M9", 85.860, 215.333], ["M9", 96.660, 204.667], ["M9", 96.660, 210.000], ["M9", 96.660, 215.333], ["M9", 129.060, 204.667], ["M9", 129.060, 210.000], ["M9", 129.060, 215.333], ["M9", 172.260, 204.667], ["M9", 172.260, 210.000], ["M9", 172.260, 215.333], ["M9", 204.660, 204.667], ["M9", 204.660, 210.000], ["M9", 204.660, 215.333], ["M9", 215.460, 204.667], ["M9", 215.460, 210.000], ["M9", 215.460, 215.333], ["M9", 247.860, 204.667], ["M9", 247.860, 210.000], ["M9", 247.860, 215.333], ["M9", 291.060, 204.667], ["M9", 291.060, 210.000], ["M9", 291.060, 215.333], ["M9", 323.460, 204.667], ["M9", 323.460, 210.000], ["M9", 323.460, 215.333], ["M9", 334.260, 204.667], ["M9", 334.260, 210.000], ["M9", 334.260, 215.333], ["M9", 366.660, 204.667], ["M9", 366.660, 210.000], ["M9", 366.660, 215.333], ["M9", 377.460, 204.667], ["M9", 377.460, 210.000], ["M9", 377.460, 215.333], ["M9", 409.860, 204.667], ["M9", 409.860, 210.000], ["M9", 409.860, 215.333], ["M9", 442.260, 204.667], ["M9", 442.260, 210.000], ["M9", 442.260, 215.333], ["M9", 453.060, 204.667], ["M9", 453.060, 210.000], ["M9", 453.060, 215.333], ["M9", 485.460, 204.667], ["M9", 485.460, 210.000], ["M9", 485.460, 215.333], ["M9", 496.260, 204.667], ["M9", 496.260, 210.000], ["M9", 496.260, 215.333], ["M9", 528.660, 204.667], ["M9", 528.660, 210.000], ["M9", 528.660, 215.333], ["M9", 571.860, 204.667], ["M9", 571.860, 210.000], ["M9", 571.860, 215.333], ["M9", 604.260, 204.667], ["M9", 604.260, 210.000], ["M9", 604.260, 215.333], ["M9", 615.060, 204.667], ["M9", 615.060, 210.000], ["M9", 615.060, 215.333], ["M9", 10.260, 244.667], ["M9", 10.260, 250.000], ["M9", 10.260, 255.333], ["M9", 42.660, 244.667], ["M9", 42.660, 250.000], ["M9", 42.660, 255.333], ["M9", 53.460, 244.667], ["M9", 53.460, 250.000], ["M9", 53.460, 255.333], ["M9", 85.860, 244.667], ["M9", 85.860, 250.000], ["M9", 85.860, 255.333], ["M9", 96.660, 244.667], ["M9", 96.660, 250.000], ["M9", 96.660, 255.333], ["M9", 129.060, 244.667], ["M9", 129.060, 250.000], ["M9", 129.060, 255.333], ["M9", 172.260, 244.667], ["M9", 172.260, 250.000], ["M9", 172.260, 255.333], ["M9", 204.660, 244.667], ["M9", 204.660, 250.000], ["M9", 204.660, 255.333], ["M9", 215.460, 244.667], ["M9", 215.460, 250.000], ["M9", 215.460, 255.333], ["M9", 247.860, 244.667], ["M9", 247.860, 250.000], ["M9", 247.860, 255.333], ["M9", 291.060, 244.667], ["M9", 291.060, 250.000], ["M9", 291.060, 255.333], ["M9", 323.460, 244.667], ["M9", 323.460, 250.000], ["M9", 323.460, 255.333], ["M9", 334.260, 244.667], ["M9", 334.260, 250.000], ["M9", 334.260, 255.333], ["M9", 366.660, 244.667], ["M9", 366.660, 250.000], ["M9", 366.660, 255.333], ["M9", 377.460, 244.667], ["M9", 377.460, 250.000], ["M9", 377.460, 255.333], ["M9", 409.860, 244.667], ["M9", 409.860, 250.000], ["M9", 409.860, 255.333], ["M9", 442.260, 244.667], ["M9", 442.260, 250.000], ["M9", 442.260, 255.333], ["M9", 453.060, 244.667], ["M9", 453.060, 250.000], ["M9", 453.060, 255.333], ["M9", 485.460, 244.667], ["M9", 485.460, 250.000], ["M9", 485.460, 255.333], ["M9", 496.260, 244.667], ["M9", 496.260, 250.000], ["M9", 496.260, 255.333], ["M9", 528.660, 244.667], ["M9", 528.660, 250.000], ["M9", 528.660, 255.333], ["M9", 571.860, 244.667], ["M9", 571.860, 250.000], ["M9", 571.860, 255.333], ["M9", 604.260, 244.667], ["M9", 604.260, 250.000], ["M9", 604.260, 255.333], ["M9", 615.060, 244.667], ["M9", 615.060, 250.000], ["M9", 615.060, 255.333]]
sources.VSS = [["M9", 26.460, 24.667], ["M9", 26.460, 30.000], ["M9", 26.460, 35.333], ["M9", 37.260, 24.667], ["M9", 37.260, 30.000], ["M9", 37.260, 35.333], ["M9", 69.660, 24.667], ["M9", 69.660, 30.000], ["M9", 69.660, 35.333], ["M9", 102.060, 24.667], ["M9", 102.060, 30.000], ["M9", 102.060, 35.333], ["M9", 112.860, 24.667], ["M9", 112.860, 30.000], ["M9", 112.860, 35.333], ["M9", 145.260, 24.667], ["M9", 145.260, 30.000], ["M9", 145.260, 35.333], ["M9", 156.060, 24.667], ["M9", 156.060, 30.000], ["M9", 156.060, 35.333], ["M9", 188.460, 24.667], ["M9", 188.460, 30.000], ["M9", 188.460, 35.333], ["M9", 231.660, 24.667], ["M9", 231.660, 30.000], ["M9", 231.660, 35.333], ["M9", 264.060, 24.667], ["M9", 264.060, 30.000], ["M9", 264.060, 35.333], ["M9", 274.860, 24.667], ["M9", 274.860, 30.000], ["M9", 274.860, 35.333], ["M9", 307.260, 24.667], ["M9", 307.260, 30.000], ["M9", 307.260, 35.333], ["M9", 350.460, 24.667], ["M9", 350.460, 30.000], ["M9", 350.460, 35.333], ["M9", 382.860, 24.667], ["M9", 382.860, 30.000], ["M9", 382.860, 35.333], ["M9", 393.660, 24.667], ["M9", 393.660, 30.000], ["M9", 393.660, 35.333], ["M9", 426.060, 24.667], ["M9", 426.060, 30.000], ["M9", 426.060, 35.333], ["M9", 436.860, 24.667], ["M9", 436.860, 30.000], ["M9", 436.860, 35.333], ["M9", 469.260, 24.667], ["M9", 469.260, 30.000], ["M9", 469.260, 35.333], ["M9", 512.460, 24.667], ["M9", 512.460, 30.000], ["M9", 512.460, 35.333], ["M9", 544.860, 24.667], ["M9", 544.860, 30.000], ["M9", 544.860, 35.333], ["M9", 555.660, 24.667], ["M9", 555.660, 30.000], ["M9", 555.660, 35.333], ["M9", 588.060, 24.667], ["M9", 588.060, 30.000], ["M9", 588.060, 35.333], ["M9", 631.260, 24.667], ["M9", 631.260, 30.000], ["M9", 631.260, 35.333], ["M9", 26.460, 64.667], ["M9", 26.460, 70.000], ["M9", 26.460, 75.333], ["M9", 37.260, 64.667], ["M9", 37.260, 70.000], ["M9", 37.260, 75.333], ["M9", 69.660, 64.667], ["M9", 69.660, 70.000], ["M9", 69.660, 75.333], ["M9", 102.060, 64.667], ["M9", 102.060, 70.000], ["M9", 102.060, 75.333], ["M9", 112.860, 64.667], ["M9", 112.860, 70.000], ["M9", 112.860, 75.333], ["M9", 145.260, 64.667], ["M9", 145.260, 70.000], ["M9", 145.260, 75.333], ["M9", 156.060, 64.667], ["M9", 156.060, 70.000], ["M9", 156.060, 75.333], ["M9", 188.460, 64.667], ["M9", 188.460, 70.000], ["M9", 188.460, 75.333], ["M9", 231.660, 64.667], ["M9", 231.660, 70.000], ["M9", 231.660, 75.333], ["M9", 264.060, 64.667], ["M9", 264.060, 70.000], ["M9", 264.060, 75.333], ["M9", 274.860, 64.667], ["M9", 274.860, 70.000], ["M9", 274.860, 75.333], ["M9", 307.260, 64.667], ["M9", 307.260, 70.000], ["M9", 307.260, 75.333], ["M9", 350.460, 64.667], ["M9", 350.460, 70.000], ["M9", 350.460, 75.333], ["M9", 382.860, 64.667], ["M9", 382.860, 70.000], ["M9", 382.860, 75.333], ["M9", 393.660, 64.667], ["M9", 393.660, 70.000], ["M9", 393.660, 75.333], ["M9", 426.060, 64.667], ["M9", 426.060, 70.000], ["M9", 426.060, 75.333], ["M9", 436.860, 64.667], ["M9", 436.860, 70.000], ["M9", 436.860, 75.333], ["M9", 469.260, 64.667], ["M9", 469.260, 70.000], ["M9", 469.260, 75.333], ["M9", 512.460, 64.667], ["M9", 512.460, 70.000], ["M9", 512.460, 75.333], ["M9", 544.860, 64.667], ["M9", 544.860, 70.000], ["M9", 544.860, 75.333], ["M9", 555.660, 64.667], ["M9", 555.660, 70.000], ["M9", 555.660, 75.333], ["M9", 588.060, 64.667], ["M9", 588.060, 70.000], ["M9", 588.060, 75.333], ["M9", 631.260, 64.667], ["M9", 631.260, 70.000], ["M9", 631.260, 75.333], ["M9", 26.460, 104.667], ["M9", 26.460, 110.000], ["M9", 26.460, 115.333], ["M9", 37.260, 104.667], ["M9", 37.260, 110.000], ["M9", 37.260, 115.333], ["M9", 69.660, 104.667], ["M9", 69.660, 110.000], ["M9", 69.660, 115.333], ["M9", 102.060, 104.667], ["M9", 102.060, 110.000], ["M9", 102.060, 115.333], ["M9", 112.860, 104.667], ["M9", 112.860, 110.000], ["M9", 112.860, 115.333], ["M9", 145.260, 104.667], ["M9", 145.260, 110.000], ["M9", 145.260, 115.333], ["M9", 156.060, 104.667], ["M9", 156.060, 110.000], ["M9", 156.060, 115.333], ["M9", 188.460, 104.667], ["M9", 188.460, 110.000], ["M9", 188.460, 115.333], ["M9", 231.660, 104.667], ["M9", 231.660, 110.000], ["M9", 231.660, 115.333], ["M9", 264.060, 104.667], ["M9", 264.060, 110.000], ["M9", 264.060, 115.333], ["M9", 274.860, 104.667], ["M9", 274.860, 110.000], ["M9", 274.860, 115.333], ["M9", 307.260, 104.667], ["M9", 307.260, 110.000], ["M9", 307.260, 115.333], ["M9", 350.460, 104.667], ["M9", 350.460, 110.000], ["M9", 350.460, 115.333], ["M9", 382.860, 104.667], ["M9", 382.860, 110.000], ["M9", 382.860, 115.333], ["M9", 393.660, 104.667], ["M9", 393.660, 110.000], ["M9", 393.660, 115.333], ["M9", 426.060, 104.667], ["M9", 426.060, 110.000], ["M9", 426.060, 115.333], ["M9", 436.860, 104.667], ["M9", 436.860, 110.000], ["M9", 436.860, 115.333], ["M9", 469.260, 104.667], ["M9", 469.260, 110.000], ["M9", 469.260, 115.333], ["M9", 512.460, 104.667], ["M9", 512.460, 110.000], ["M9", 512.460, 115.333], ["M9", 544.860, 104.667], ["M9", 544.860, 110.000], ["M9", 544.860, 115.333], ["M9", 555.660, 104.667], ["M9", 555.660, 110.000], ["M9", 555.660, 115.333], ["M9", 588.060, 104.667], ["M9", 588.060, 110.000], ["M9", 588.060, 115.333], ["M9", 631.260, 104.667], ["M9", 631.260, 110.000], ["M9", 631.260, 115.333], ["M9", 26.460, 144.667], ["M9", 26.460, 150.000], ["M9", 26.460, 155.333], ["M9", 37.260, 144.667], ["M9", 37.260, 150.000], ["M9", 37.260, 155.333], ["M9", 69.660, 144.667], ["M9", 69.660, 150.000], ["M9", 69.660, 155.333], ["M9", 102.060, 144.667], ["M9", 102.060, 150.000], ["M9", 102.060, 155.333], ["M9", 112.860, 144.667], ["M9", 112.860, 150.000], ["M9", 112.860, 155.333], ["M9", 145.260, 144.667], ["M9", 145.260, 150.000], ["M9", 145.260, 155.333], ["M9", 156.060, 144.667], ["M9", 156.060, 150.000], ["M9", 156.060, 155.333], ["M9", 188.460, 144.667], ["M9", 188.460, 150.000], ["M9", 188.460, 155.333], ["M9", 231.660, 144.667], ["M9", 231.660, 150.000], ["M9", 231.660, 155.333], ["M9", 264.060, 144.667], ["M9", 264.060, 150.000], ["M9", 264.060, 155.333], ["M9", 274.860, 144.667], ["M9", 274.860, 150.000], ["M9", 274.860, 155.333], ["M9", 307.260, 144.667], ["M9", 307.260, 150.000], ["M9", 307.260, 155.333], ["M9", 350.460, 144.667], ["M9", 350.460, 150.000], ["M9", 350.460, 155.333], ["M9", 382.860, 144.667], ["M9", 382.860, 150.000], ["M9", 382.860, 155.333], ["M9", 393.660, 144.667], ["M9", 393.660, 150.000], ["M9", 393.660, 155.333], ["M9", 426.060, 144.667], ["M9", 426.060, 150.000], ["M9", 426.060, 155.333], ["M9", 436.860, 144.667], ["M9", 436.860, 150.000], ["M9", 436.860, 155.333], ["M9", 469.260, 144.667], ["M9", 469.260, 150.000], ["M9", 469.260, 155.333], ["M9", 512.460, 144.667], ["M9", 512.460, 150.000], ["M9", 512.460, 155.333], ["M9", 544.860, 144.667], ["M9", 544.860, 150.000], ["M9", 544.860, 155.333], ["M9", 555.660, 144.667], ["M9", 555.660, 150.000], ["M9", 555.660, 155.333], ["M9", 588.060, 144.667], ["M9", 588.060, 150.000], ["M9", 588.060, 155.333], ["M9", 631.260, 144.667], ["M9", 631.260, 150.000], ["M9", 631.260, 155.333], ["M9", 26.460, 184.667], ["M9", 26.460, 190.000], ["M9", 26.460, 195.333], ["M9", 37.260, 184.667], ["M9", 37.260, 190.000], ["M9", 37.260, 195.333], ["M9", 69.660, 184.667], ["M9", 69.660, 190.000], ["M9", 69.660, 195.333], ["M9", 102.060, 184.667], ["M9", 102.060, 190.000], ["M9", 102.060, 195.333], ["M9", 112.860, 184.667], ["M9", 112.860, 190.000], ["M9", 112.860, 195.333], ["M9", 145.260, 184.667], ["M9", 145.260, 190.000], ["M9", 145.260, 195.333], ["M9", 156.060, 184.667], ["M9", 156.060, 190.000], ["M9", 156.060, 195.333], ["M9", 188.460, 184.667], ["M9", 188.460, 190.000], ["M9", 188.460, 195.333], ["M9", 231.660, 184.667], ["M9", 231.660, 190.000], ["M9", 231.660, 195.333], ["M9", 264.060, 184.667], ["M9", 264.060, 190.000], ["M9", 264.060, 195.333], ["M9", 274.860, 184.667], ["M9", 274.860, 190.000], ["M9", 274.860, 195.333], ["M9", 307.260, 184.667], ["M9", 307.260, 190.000], ["M9", 307.260, 195.333], ["M9", 350.460, 184.667], ["M9", 350.460, 190.000], ["M9", 350.460, 195.333], ["M9", 382.860, 184.667], ["M9", 382.860, 190.000], ["M9", 382.860, 195.333], ["M9", 393.660, 184.667], ["M9", 393.660, 190.000], ["M9", 393.660, 195.333], ["M9", 426.060, 184.667], ["M9", 426.060, 190.000], ["M9", 426.060, 195.333], ["M9", 436.860, 184.667], ["M9", 436.860, 190.000], ["M9", 436.860, 195.333], ["M9", 469.260, 184.667], ["M9", 469.260, 190.000], ["M9", 469.260, 195.333], ["M9", 512.460, 184.667], ["M9", 512.460, 190.000], ["M9", 512.460, 195.333], ["M9", 544.860, 184.667], ["M9", 544.860, 190.000], ["M9", 544.860, 195.333], ["M9", 555.660, 184.667], ["M9", 555.660, 190.000], ["M9", 555.660, 195.333], ["M9", 588.060, 184.667], ["M9", 588.060, 190.000], ["M9", 588.060, 195.333], ["M9", 631.260, 184.667], ["M9", 631.260, 190.000], ["M9", 631.260, 195.333], ["M9", 26.460, 224.667], ["M9", 26.460, 230.000], ["M9", 26.460, 235.333], ["M9", 37.260, 224.667], ["M9", 37.260, 230.000], ["M9", 37.260, 235.333], ["M9", 69.660, 224.667], ["M9", 69.660, 230.000], ["M9", 69.660, 235.333], ["M9", 102.060, 224.667], ["M9", 102.060, 230.000], ["M9", 102.060, 235.333], ["M9", 112.860, 224.667], ["M9", 112.860, 230.000], ["M9", 112.860, 235.333], ["M9", 145.260, 224.667], ["M9", 145.260, 230.000], ["M9", 145.260, 235.333], ["M9", 156.060, 224.667], ["M9", 156.060, 230.000], ["M9", 156.060, 235.333], ["M9", 188.460, 224.667], ["M9", 188.460, 230.000], ["M9", 188.460, 235.333], ["M9", 231.660, 224.667], ["M9", 231.660, 230.000], ["M9", 231.660, 235.333], ["M9", 264.060, 224.667], ["M9", 264.060, 230.000], ["M9", 264.060, 235.333], ["M9", 274.860, 224.667], ["M9", 274.860, 230.000], ["M9", 274.860, 235.333], ["M9", 307.260, 224.667], ["M9", 307.260, 230.000], ["M9", 307.260, 235.333], ["M9", 350.460, 224.667], ["M9", 350.460, 230.000], ["M9", 350.460, 235.333], ["M9", 382.860, 224.667], ["M9", 382.860, 230.000], ["M9", 382.860, 235.333], ["M9", 393.660, 224.667], ["M9", 393.660, 230.000], ["M9", 393.660, 235.333], ["M9", 426.060, 224.667], ["M9", 426.060, 230.000], ["M9", 426.060, 235.333], ["M9", 436.860, 224.667], ["M9", 436.860, 230.000], ["M9", 436.860, 235.333], ["M9", 469.260, 224.667], ["M9", 469.260, 230.000], ["M9", 469.260, 235.333], ["M9", 512.460, 224.667], ["M9", 512.460, 230.000], ["M9", 512.460, 235.333], ["M9", 544.860, 224.667], ["M9", 544.860, 230.000], ["M9", 544.860, 235.333], ["M9", 555.660, 224.667], ["M9", 555.660, 230.000], ["M9", 555.660, 235.333], ["M9", 588.060, 224.667], ["M9", 588.060, 230.000], ["M9", 588.060, 235.333], ["M9", 631.260, 224.667], ["M9", 631.260, 230.000], ["M9", 631.260, 235.333], ["M9", 26.460, 264.667], ["M9", 26.460, 270.000], ["M9", 37.260, 264.667], ["M9", 37.260, 270.000], ["M9", 69.660, 264.667], ["M9", 69.660, 270.000], ["M9", 102.060, 264.667], ["M9", 102.060, 270.000], ["M9", 112.860, 264.667], ["M9", 112.860, 270.000], ["M9", 145.260, 264.667], ["M9", 145.260, 270.000], ["M9", 156.060, 264.667], ["M9", 156.060, 270.000], ["M9", 188.460, 264.667], ["M9", 188.460, 270.000], ["M9", 231.660, 264.667], ["M9", 231.660, 270.000], ["M9", 264.060, 264.667], ["M9", 264.060, 270.000], ["M9", 274.860, 264.667], ["M9", 274.860, 270.000], ["M9", 307.260, 264.667], ["M9", 307.260, 270.000], ["M9", 350.460, 264.667], ["M9", 350.460, 270.000], ["M9", 382.860, 264.667], ["M9", 382.860, 270.000], ["M9", 393.660, 264.667], ["M9", 393.660, 270.000], ["M9", 426.060, 264.667], ["M9", 426.060, 270.000], ["M9", 436.860, 264.667], ["M9", 436.860, 270.000], ["M9", 469.260, 264.667], ["M9", 469.260, 270.000], ["M9", 512.460, 264.667], ["M9", 512.460, 270.000], ["M9", 544.860, 264.667], ["M9", 544.860, 270.000], ["M9", 555.660, 264.667], ["M9", 555.660, 270.000], ["M9", 588.060, 264.667], ["M9", 588.060, 270.000], ["M9", 631.260, 264.667], ["M9", 631.260, 270.000]]
