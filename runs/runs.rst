..
   ===========================================================================
   runs.rst : table of flow and bench runs
   ===========================================================================

==================
Sterna-VSR runs
==================

1. Run table
============

The runs that decided something are listed in the following table. Slacks
are at the slow corner (1.08 V, 125 C) with ideal clocks, scan flip-flops,
clock gates, 5% derates and 250 ps of setup uncertainty. Hold, DRC and
routing overflow were not measured in any run so far unless a figure is
given. Area is the standard-cell area reported by the run.

================ ========== ================ ========= ========= ====== ========== ===== ============
Run              Level      Stage            WNS (ns)  TNS (ns)  Hold   Overflow   DRC   Area (um2)
================ ========== ================ ========= ========= ====== ========== ===== ============
lane-synth-1     vsr_lane   synthesis                                                    362,681
lane-synth-2     vsr_lane   synthesis                                                    324,790
lane-place-1     vsr_lane   placement        +0.01     0.00      --     --         --    395,173
lane-place-2     vsr_lane   placement        +1.08     0.00      --     --         --    393,375
top-synth-1      sterna_vsr synthesis                                                    see note
top-place-1      sterna_vsr placement        -35.03    -20,380   --     --         --    see note
top-place-2      sterna_vsr placement        -9.20     -1,899    --     --         --    see note
top-place-3      sterna_vsr placement        -1.01     -9.96     --     --         --    see note
top-groute-3     sterna_vsr global route     -12.50    -369.51   --     211,029    --    see note
top-place-4      sterna_vsr placement        -1.05     -2.54     --     --         --    see note
top-groute-4     sterna_vsr global route     -14.72    -566.21   --     133,916    --    see note
lane-place-3     vsr_lane   placement        +0.86     0.00      --     --         --    393,801
lane-cts-1       vsr_lane   clock tree       +0.878    0.00      +0.056 --         --    429,176
lane-groute-2    vsr_lane   global route     +0.082    0.00      +0.053 0          --    429,195
lane-final-1     vsr_lane   extracted        +1.005    0.00      +0.057 --         0     429,195
lane-signoff-3   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-synth-2      sterna_vsr synthesis                                                    see note
top-place-5      sterna_vsr placement        -19.30    -2,232    --     --         --    see note
top-place-6      sterna_vsr placement        +0.07     0.00      --     --         --    see note
top-place-7      sterna_vsr placement        +0.01     0.00      --     --         --    see note
top-cts-2        sterna_vsr clock tree       0.00      0.00      +0.03  --         --    see note
top-groute-5     sterna_vsr global route     --        --        --     stopped    --    see note
top-place-8      sterna_vsr placement        stopped   --        --     --         --    see note
top-place-9      sterna_vsr placement        +0.07     0.00      --     --         --    see note
top-cts-3        sterna_vsr clock tree       -0.10     -0.13     +0.02  --         --    see note
top-groute-6     sterna_vsr global route     -0.86     -71.92    -1.06  38,054     --    see note
top-place-10     sterna_vsr placement        +0.10     0.00      --     --         --    see note
top-cts-4        sterna_vsr clock tree       +0.01     0.00      +0.03  --         --    see note
top-groute-7     sterna_vsr global route     -4.84     -1,762    -1.27  20,432     --    see note
top-groute-8     sterna_vsr global route     -3.64     -1,216    -1.66  9,880      --    see note
top-place-11     sterna_vsr placement        +0.10     0.00      --     --         --    see note
top-groute-9     sterna_vsr global route     -2.10     -238.09   -1.51  33,478     --    see note
top-place-12     sterna_vsr placement        +0.07     0.00      --     --         --    see note
top-groute-10    sterna_vsr global route     -2.13     -296.26   -1.73  12,608     --    see note
top-place-13     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-groute-11    sterna_vsr global route     -1.85     -64.75    -2.19  1,485      --    see note
top-place-14     sterna_vsr placement        failed    --        --     --         --    see note
top-place-15     sterna_vsr placement        +0.09     0.00      --     --         --    see note
top-cts-5        sterna_vsr clock tree       -0.08     -0.08     +0.04  --         --    see note
top-groute-12    sterna_vsr global route     -0.80     -11.84    -1.45  89         --    see note
top-groute-13    sterna_vsr global route     --        --        --     79         --    see note
top-groute-14    sterna_vsr global route     --        --        --     10         --    see note
top-groute-15    sterna_vsr global route     -2.90     -1,001    -3.44  10         --    see note
top-cts-6        sterna_vsr clock tree       -0.05     -0.05     +0.04  --         --    see note
top-groute-17    sterna_vsr global route     -0.22     -1.02     -0.24  0          --    see note
top-route-1      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-1        sterna_vsr ECO              -0.37     -2.81     -0.02  --         --    see note
lane-signoff-4   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-signoff-1    sterna_vsr sign-off (FAIL)  -0.640    --        -0.002 --         fail  see note
top-signoff-2    sterna_vsr sign-off (OPEN)  -0.640    --        -0.002 --         fail  see note
top-place-16     sterna_vsr placement        +0.10     0.00      --     --         --    see note
top-cts-7        sterna_vsr clock tree       stopped   --        --     --         --    see note
top-cts-8        sterna_vsr clock tree       --        --        --     --         --    see note
top-groute-18    sterna_vsr global route     -0.83     -30.63    -0.62  0          --    see note
top-cts-9        sterna_vsr clock tree       -0.04     -0.04     +0.04  --         --    see note
top-groute-19    sterna_vsr global route     stopped   --        --     0          --    see note
top-cts-10       sterna_vsr clock tree       -0.04     -0.04     +0.04  --         --    see note
top-groute-20    sterna_vsr global route     stopped   --        --     0          --    see note
top-groute-21    sterna_vsr global route     stopped   --        --     0          --    see note
top-groute-22    sterna_vsr global route     stopped   --        --     0          --    see note
top-groute-23    sterna_vsr global route     stopped   --        --     0          --    see note
top-cts-11       sterna_vsr clock tree       -0.04     -0.04     +0.04  --         --    see note
top-groute-24    sterna_vsr global route     -0.02     -0.02     -0.09  0          --    see note
top-eco-6        sterna_vsr ECO              -0.055    -0.06     +0.036 --         0     see note
top-eco-7        sterna_vsr ECO              stopped   --        --     --         --    see note
top-route-2      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-8        sterna_vsr ECO              -0.021    --        -0.018 --         0     see note
top-signoff-3    sterna_vsr sign-off (FAIL)  -0.669    --        -0.177 --         pass  see note
flat-sta-4       flat       flat timing      -0.669    -10.54    -0.177 --         --    see note
top-place-17     sterna_vsr placement        +0.05     0.00      --     --         --    see note
top-cts-12       sterna_vsr clock tree       stopped   --        --     --         --    see note
top-cts-13       sterna_vsr clock tree       -0.16     -0.16     +0.04  --         --    see note
top-groute-25    sterna_vsr global route     -0.37     -0.84     -0.08  0          --    see note
top-eco-9        sterna_vsr ECO              failed    --        --     --         --    see note
top-eco-10       sterna_vsr ECO              stopped   --        --     --         --    see note
top-eco-11       sterna_vsr ECO              -0.249    --        +0.050 --         0     see note
lane-signoff-5   vsr_lane   sign-off (FAIL)  +0.857    0.00      +0.053 --         0     429,195
lane-signoff-6   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-signoff-4    sterna_vsr sign-off (OPEN)  -0.249    --        +0.050 --         pass  see note
top-route-3      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-12       sterna_vsr ECO              +0.057    0.00      +0.051 --         0     see note
lane-signoff-7   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-signoff-5    sterna_vsr sign-off (FAIL)  +0.057    0.00      +0.051 --         pass  1,122,061
flat-sta-5       flat       flat timing      +0.012    0.00      +0.051 --         --    see note
top-eco-13       sterna_vsr ECO              stopped   --        --     --         --    see note
top-eco-14       sterna_vsr ECO              stopped   --        --     --         --    see note
top-power-4      sterna_vsr idle power       --        --        --     --         --    see note
top-eco-15       sterna_vsr ECO              +0.058    0.00      +0.051 --         0     see note
top-signoff-6    sterna_vsr sign-off (PASS)  +0.058    0.00      +0.051 --         pass  1,122,136
flat-sta-6       flat       flat timing      +0.015    0.00      +0.051 --         --    see note
top-power-5      sterna_vsr idle power       --        --        --     --         --    see note
lane-signoff-8   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
release-make-1   sterna_vsr make signoff     stopped   --        --     --         --    see note
place-repeat-1   sterna_vsr placement        --        --        --     --         --    see note
place-repeat-2   sterna_vsr placement        --        --        --     --         --    see note
place-repeat-3   sterna_vsr placement        --        --        --     --         --    see note
place-repeat-4   sterna_vsr placement        --        --        --     --         --    see note
place-repeat-5   sterna_vsr placement        --        --        --     --         --    see note
lane-views-sta-1 sterna_vsr slack, clocks    +0.058    0.00      +0.051 --         --    see note
release-make-2   both       make signoff     FAIL      --        --     --         --    see note
lane-signoff-9   vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-place-18     sterna_vsr placement        -0.05     -0.08     --     --         --    see note
top-cts-14       sterna_vsr clock tree       -0.04     --        +0.04  --         --    see note
top-groute-26    sterna_vsr global route     -0.09     -0.50     -0.05  0          --    see note
top-route-4      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-16       sterna_vsr ECO              +0.083    0.00      +0.050 --         0     see note
top-signoff-7    sterna_vsr sign-off (FAIL)  +0.083    0.00      +0.024 --         pass  1,121,580
flat-sta-7       flat       flat timing      +0.083    0.00      +0.024 --         --    see note
top-power-6      sterna_vsr idle power       --        --        --     --         --    see note
release-make-3   both       make signoff     FAIL      --        --     --         --    see note
lane-signoff-10  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-place-19     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-cts-15       sterna_vsr clock tree       -0.20     --        +0.04  --         --    see note
top-groute-27    sterna_vsr global route     -0.28     -0.37     -0.08  0          --    see note
top-route-5      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-17       sterna_vsr ECO              +0.060    0.00      +0.050 --         0     see note
top-signoff-8    sterna_vsr sign-off (FAIL)  +0.060    0.00      +0.050 --         pass  1,118,700
flat-sta-8       flat       flat timing      +0.060    0.00      +0.050 --         --    see note
top-power-7      sterna_vsr idle power       --        --        --     --         --    see note
rtl-rerun-1      sterna_vsr rtl (FAIL)       --        --        --     --         --    see note
equiv-probe-1    sterna_vsr netlist compare  --        --        --     --         --    see note
lane-release-1   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
lane-release-2   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
top-eco-18       sterna_vsr ECO              +0.086    0.00      +0.050 --         0     see note
top-signoff-9    sterna_vsr sign-off (PASS)  +0.086    0.00      +0.050 --         pass  1,121,464
flat-sta-9       flat       flat timing      +0.086    0.00      +0.050 --         --    see note
top-power-8      sterna_vsr idle power       --        --        --     --         --    see note
top-release-1    sterna_vsr release (PASS)   +0.086    0.00      +0.050 --         pass  1,121,464
lane-release-3   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
lane-release-4   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
release-make-5   both       make signoff     stopped   --        --     --         --    see note
rtl-probe-1      sterna_vsr rtl (FAIL, PASS) --        --        --     --         --    see note
rtl-standin-1    sterna_vsr rtl stand-in     --        --        --     --         --    see note
step-logic-1     both       make step logic  --        --        --     --         --    see note
release-make-4   both       make signoff     FAIL      --        --     --         --    see note
lane-signoff-11  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-place-20     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-cts-16       sterna_vsr clock tree       -0.20     -2.74     +0.04  --         --    see note
top-groute-28    sterna_vsr global route     -0.28     -0.37     -0.08  0 edges    --    see note
top-route-6      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-19       sterna_vsr ECO              +0.098    0.00      +0.050 --         0     see note
top-signoff-10   sterna_vsr sign-off (FAIL)  +0.098    0.00      +0.050 --         pass  1,118,830
flat-sta-10      flat       flat timing      +0.060    0.00      +0.050 --         --    see note
top-power-9      sterna_vsr idle power       --        --        --     --         --    see note
ci-7dc521e       both       CI (pass)        --        --        --     --         --    see note
release-make-6   both       make signoff     FAIL      --        --     --         --    see note
lane-signoff-12  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-place-21     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-cts-17       sterna_vsr clock tree       -0.20     -2.74     +0.04  --         --    see note
top-groute-29    sterna_vsr global route     -0.28     -0.37     -0.08  0 edges    --    see note
top-route-7      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-20       sterna_vsr ECO              +0.098    0.00      +0.050 --         0     see note
top-signoff-11   sterna_vsr sign-off (OPEN)  +0.098    0.00      +0.050 --         pass  1,118,830
rtl-standin-2    sterna_vsr rtl stand-in     --        --        --     --         --    see note
flat-sta-11      flat       flat timing      +0.060    0.00      +0.050 --         --    see note
top-power-10     sterna_vsr idle power       --        --        --     --         --    see note
floorplan-chk-1  sterna_vsr floorplan check  --        --        --     --         --    see note
lane-release-5   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
top-release-2    sterna_vsr release (FAIL)   +0.098    0.00      +0.050 --         pass  1,118,830
stamp-race-1     both       make stamps      --        --        --     --         --    see note
ci-41f48af       both       CI (pass)        --        --        --     --         --    see note
rtl-rerun-2      sterna_vsr rtl (OPEN)       --        --        --     --         --    see note
antenna-strict-1 both       strict antenna   --        --        --     --         --    see note
antenna-strict-2 both       strict antenna   --        --        --     --         pass  see note
antenna-demo-1   demo       strict antenna   --        --        --     --         FAIL  see note
ci-1f5e79d       both       CI (pass)        --        --        --     --         --    see note
release-make-7   both       make signoff     pass/open --        --     --         --    see note
lane-signoff-13  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-place-22     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-cts-18       sterna_vsr clock tree       -0.20     -2.74     +0.04  --         --    see note
top-groute-30    sterna_vsr global route     -0.28     -0.37     -0.08  0 edges    --    see note
top-route-8      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-21       sterna_vsr ECO              +0.098    0.00      +0.050 --         0     see note
top-signoff-12   sterna_vsr sign-off (OPEN)  +0.098    0.00      +0.050 --         pass  1,118,830
rtl-standin-3    sterna_vsr rtl stand-in     --        --        --     --         --    see note
floorplan-chk-2  sterna_vsr floorplan check  --        --        --     --         --    see note
flat-sta-12      flat       flat timing      +0.060    0.00      +0.050 --         --    see note
top-power-11     sterna_vsr idle power       --        --        --     --         --    see note
lane-release-6   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
top-release-3    sterna_vsr release (FAIL)   +0.098    0.00      +0.050 --         pass  1,118,830
antenna-strict-3 both       strict antenna   --        --        --     --         pass  see note
step-antenna-1   both       make step        --        --        --     --         pass  see note
hold-classes-1   sterna_vsr delay cells      --        --        --     --         --    see note
sram-bound-1     sterna_vsr SRAM paths       +0.784    --        --     --         --    see note
flat-boundary-1  flat       lane boundary    --        --        +0.280 --         --    see note
top-synth-3      sterna_vsr synthesis                                                    see note
bench-keep-1     sterna_vsr bench (pass)                                                 see note
top-place-23     sterna_vsr placement        +0.08     0.00      --     --         --    see note
top-cts-19       sterna_vsr clock tree       -0.15     -0.15     +0.04  --         --    see note
top-cts-20       sterna_vsr clock tree       +0.10     0.00      +0.04  --         --    see note
top-groute-31    sterna_vsr global route     -0.28     -0.53     -0.01  0 edges    --    see note
antenna-car-1    sterna_vsr antenna margin   --        --        --     --         --    see note
ci-6bf5aca       both       CI (pass)        --        --        --     --         --    see note
ci-cca83f6       both       CI (pass)        --        --        --     --         --    see note
release-make-8   both       make signoff     stopped   --        --     --         --    see note
candidate-make-1 both       make signoff     FAIL      --        --     --         --    see note
lane-signoff-14  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
top-eco-22       sterna_vsr ECO              +0.052    0.00      +0.051 --         0     see note
top-signoff-13   sterna_vsr sign-off (FAIL)  see note  --        --     --         --    see note
top-power-12     sterna_vsr idle power       --        --        --     --         --    see note
hold-classes-2   sterna_vsr delay cells      --        --        --     --         --    see note
antenna-strict-4 both       strict antenna   --        --        --     --         FAIL  see note
flat-sta-13      flat       flat timing      +0.052    0.00      +0.051 --         --    see note
top-route-9      sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-23       sterna_vsr ECO              +0.049    0.00      +0.050 --         0     see note
antenna-check-1  sterna_vsr sign-off antenna --        --        --     --         pass  see note
antenna-strict-5 both       strict antenna   --        --        --     --         pass  see note
idle-trace-1     sterna_vsr idle power cells --        --        --     --         --    see note
top-cts-21       sterna_vsr clock tree       +0.10     0.00      +0.05  --         --    see note
release-make-9   both       make signoff     pass      --        --     --         --    see note
lane-signoff-15  vsr_lane   sign-off (PASS)  +0.857    0.00      +0.053 --         0     429,195
lane-release-7   vsr_lane   release (PASS)   +0.857    0.00      +0.053 --         0     429,195
top-groute-32    sterna_vsr global route     -0.28     -0.53     -0.01  0 edges    --    see note
top-route-10     sterna_vsr detailed route   --        --        --     --         0     see note
top-eco-24       sterna_vsr ECO              +0.049    0.00      +0.050 --         0     see note
top-signoff-14   sterna_vsr sign-off (PASS)  +0.049    0.00      +0.050 --         pass  1,060,147
top-release-4    sterna_vsr release (PASS)   +0.049    0.00      +0.050 --         pass  1,060,147
top-power-13     sterna_vsr idle power       --        --        --     --         --    see note
antenna-strict-6 both       strict antenna   --        --        --     --         pass  see note
flat-sta-14      flat       flat timing      +0.049    0.00      +0.050 --         --    see note
hold-classes-3   sterna_vsr delay cells      --        --        --     --         --    see note
budgets-3        both       budget tables    --        --        --     --         --    see note
================ ========== ================ ========= ========= ====== ========== ===== ============

The runs differ as follows.

* lane-synth-1: the first synthesis of the lane (TEST_INTERVAL 2), 25,337
  cells of which 23,557 are not ABC's buffers.
* lane-synth-2: TEST_INTERVAL 3, 22,025 cells (20,537 without ABC's buffers).
* lane-place-1: outline from the synthesized area at 58%, placed at 74%
  (record: lane outline and placement).
* lane-place-2: outline after scan replacement and tie insertion, timing
  driven placement, die 862.08 x 774.90 um, 60% placed.
* top-synth-1: 44,456 cells with the 16 macros and 4 lanes as black boxes,
  41,242 without ABC's buffers.
* top-place-1: lane views written from the placed lane without a clock tree.
  The unbuffered gated clock net gave a 37.8 ns clock tree path, and every
  lane input failed by about 35 ns.
* top-place-2: views with a provisional lane clock tree (1.28 to 1.43 ns).
  The worst path was the distributor's cull phase select, unrepaired.
* top-place-3: the core reset registered near each gated unit, and setup
  repair after legalisation. The remaining 29 failing endpoints are all
  ``u_streamer/pix_tdata`` bits, reached from ``pix_tready`` (3.3 ns input
  budget) through the output stage's select.
* top-groute-3: global route of top-place-3 with 30 congestion iterations
  and layer adjustments of 0.65 on Metal2 and 0.5 on Metal3. Metal2 was
  94.7% used and Metal3 93.0%, with 211,029 overflowing edges, so the
  routing reserve was cut to 0.3 on both layers.
* top-place-4: the streamer's output stage chooses its next beat without
  ``pix_tready``, which now only enables the pixel register. The pixel
  stream paths pass, and the worst path is the distributor's cull
  (``u_dist/head_data`` to ``u_dist/s1_culled``), with 3 failing endpoints.
* top-groute-4: global route of top-place-4 with the adjustments of 0.3.

* lane-place-3 to lane-signoff-3: the lane outline sized at 57%, its
  clock tree, routing and final views (record: lane clock tree, routing and
  first sign-off). lane-signoff-3 is the full sign-off run on commit
  6f48fb8, SIGNOFF PASS with 28 checks passing. Hold is at the fast corner.
* top-synth-2: the read return selected in each channel and the
  distributor's transport stage, 47,201 cells, 43,780 without buffers and
  ties (the sign-off's size count, limit 45,000).
* top-place-5 to top-groute-6 (record: top placement, clock tree and
  routing): top-place-5 lost its repair cells out of the fences;
  top-place-6 fixed that, with scan chains stitched, on commit a5f7b0f;
  top-place-7 used the routed lane's views; top-cts-2 was the first clock
  tree, hold at both corners with 3,363 hold buffers; top-groute-5 found
  779 SRAM pins without access; top-place-8 failed legalisation with the
  edge rows removed; top-place-9 and top-cts-3 have every SRAM pin on a
  track; top-groute-6 overflowed, mostly through the SRAMs' Metal2 and
  Metal4 slots, and stopped before detailed routing. top-place-10 and
  top-cts-4 move the turned macros away from their arm's middle, which keeps
  the lane channels at 50 um or less, and repair shift-mode hold too (2,784
  hold buffers). top-groute-7 blocks Metal2 to Metal4 over the SRAMs, and
  top-groute-8 lowers the layer reserves. Both stop before detailed
  routing, with all their overflow in the north and south arms.
* top-place-11 to top-groute-17 (record: top placement, clock tree and
  routing, sections 3.6 to 3.8), all on the RTL of top-synth-2: read data
  and forwarding registers fixed beside their SRAM pins in all arms
  (top-place-11), with the SRAM pins' tie cells (top-place-12), then in the
  turned arms only, with ``scan_en`` buffered (top-place-13); the same with
  the fixed cells kept through legalisation failed its region check twice
  (top-place-14); the east strip widened to 120 um with the FIFO pointers
  in it (top-place-15, top-cts-5, top-groute-12); Metal5 without reserve
  (top-groute-13); 30 rip-up rounds (top-groute-14, and top-groute-15 let
  its last 10 edges through); a clock root buffer for each bank channel
  (top-cts-6). Top-groute-17 is the first global route of the top without
  overflow. Global-route figures are before the stage's repair, except
  top-groute-17's, which are after it. Top-groute-16 was the same route as
  top-groute-17, stopped for a stale congestion report.
* top-route-1 to top-signoff-1 (record: top placement, clock tree and
  routing, section 4): the detailed route of top-groute-17, 0 router
  violations after antenna repair; top-eco-1 is the ECO stage's reading of
  the routed top on its own extraction (its repair stopped on DRT-1010);
  lane-signoff-4 is the lane's full run repeated at the default place for
  the top's levels check, with the same figures as lane-signoff-3;
  top-signoff-1 is the top's first full sign-off run, both modes, on commit
  6f3465d; five DRC rules fail, and its hold slack is -0.0015 ns.
  top-signoff-2 is the same full run on commit ffca5b5, with the pending
  list and the allowed ports of that commit: SIGNOFF OPEN, 24 checks
  passing and every failing item on the pending list.

* top-place-16 to top-groute-22 (record: top-level closure, second pass):
  the core inset inside the die, the 3.84 um macro keep-out, the core
  TopMetal1 kept 3 um off the turned macros, the turned macros' address and
  enable drivers fixed beside their pins and a 20% slew and capacitance
  margin in repair (top-place-16, 81% utilization). Top-cts-7 gave every
  clock group a root and trimmed the groups to the latest one with a stage
  delay guessed at 0.08 ns, which overshot the lite group and then every
  group to 6.5 ns, and was stopped. Top-cts-8 trimmed in two passes to one
  target; its global route (top-groute-18) found the west root 0.8 ns late
  behind its branch across the west arm. Top-cts-9 feeds the west root from
  the clock port; top-cts-10 is the same stage repeated by make with the
  same figures. Top-groute-19 to -23 trimmed the groups again on the global
  route and stopped in repair_design on EST-0104 (parasitics left invalid
  by the trim chains' edits); top-groute-23 showed that trim moving every
  group 0.4 ns later and widening the port-register spread from 0.24 to
  0.30 ns, so it was dropped. Top-cts-11 is the tree with the trim after
  the tree only, and top-groute-24 its global route, whose figures are
  after its repair.
* top-eco-2 to top-eco-6 (record: ECO stage on the routed top): the ECO
  stage on the layout of top-route-1. Top-eco-6 is the first to complete,
  with 0 router violations; its figures are from the stage's own
  extraction with both corners loaded, and its hold reading was not
  confirmed by a separate session. Top-eco-7 added a repair_design with
  scan enable freed and stopped on DRT-0352 after the antenna diodes that
  its buffers needed (record: top-level closure, second pass, section 3).
* top-power-3, top-power-demo-1 (record: power): idle power on the routed
  top of top-route-1 with its lanes, 2.3% of full load, and the check
  failing on four bad inputs.
* flat-sta-3, flat-sta-demo-1 (record: flat timing): flat timing as a
  pass/fail target, failing on the layout of top-route-1 and on a cut
  period.
* top-ci-1, lane-ci-1, top-mutants-1, lane-mutants-1, bench-figures-1,
  latency-2 (records: surviving mutants, latency figures): coverage and
  mutants of both levels as CI now runs them, and the latency figures.
* top-route-2 to top-signoff-3 (record: top-level closure, second pass,
  sections 4 and 5): the detailed route of top-groute-24, the ECO stage on
  it with two repair rounds, and the full sign-off run on commit 50ec45a:
  SIGNOFF FAIL with 26 checks passing, DRC, LVS and routing clean, rtl and
  clocks failing, slack, electrical and record open. Its hold figure is at
  the slow corner; the fast corner passes. Flat-sta-4 is flat timing of
  that layout from both sign-off runs' netlists and extraction.

* top-place-17 to top-eco-11 (record: top-level closure, third pass):
  every top stage times the slow corner with 1.12 times the nominal wire
  capacitance and the fast corner with 0.88, as sign-off does. top-place-17
  and top-cts-12 are the first runs with it; top-cts-12 was stopped, since
  its latency trim padded the east strip twice (1.3 ns late). top-cts-13
  has a buffer after every clock gate and the nested trim; top-groute-25
  repairs slew and capacitance with the scan enable free and again after
  the diodes. top-eco-9 to top-eco-11 run the ECO stage on top-route-2 (the
  top-signoff-3 layout) with the scaled extraction: top-eco-9 stopped on
  DRT-0352 after repair_antennas placed diodes on two nets, top-eco-10 was
  stopped for the electrical repair, and top-eco-11 wrote its second
  round's database (its third round ran text that had been edited during
  the run and crashed). Its slack figures are the stage's own reading.
  lane-signoff-5 failed only on the record: the bench prints four latency
  figures that the recorded row lacked; lane-signoff-6 recorded them.
* top-signoff-4 (record: top-level closure, third pass, section 4): the
  full sign-off run of top-eco-11's database, the top-signoff-3 layout
  repaired by the new ECO stage, from a copy of the configuration that
  names that build's files. Setup and hold equal the ECO stage's reading.
* top-route-3, top-eco-12 (same record, section 5): the detailed route of
  top-groute-25 and the ECO stage on it, with three rounds, the third
  needing no repair.
* lane-signoff-7, top-signoff-5, flat-sta-5 (same record, section 6):
  ``make signoff SIGNOFF_RECORD=1`` on the layout of commit 4ff5284; the
  target stopped after its first own check (a bug, fixed in bd9f40d), and
  the remaining own checks ran by their make targets. The top's area is
  the sign-off run's cell area with the macros' and lanes' outlines.
* top-power-4 (record: power): ``make power`` on the layout of
  top-signoff-5, idle 6.88 mW against 243.34 mW at full load, 2.8%.
* top-eco-15, top-signoff-6, flat-sta-6, top-power-5 (record: top-level
  closure, third pass, sections 7 and 8): the ECO stage with a 2% margin
  on each pin's own slew and capacitance limit, on top-route-3, and the
  full sign-off run of its result with ``--record``: SIGNOFF PASS, 30
  checks. Flat timing and idle power (2.8%) of the same layout.
* lane-signoff-8, release-make-1 (record: clean-checkout sign-off, 1.0,
  section 2): ``make signoff SIGNOFF_RECORD=1`` from a clean clone of
  commit 39fa07a. The lane's sign-off run passed (its figures equal those
  of lane-signoff-7 but for the bench's run time), as did the latency,
  four-state and lane scan checks; the top's global route read setup
  -0.87 ns and hold +0.03 ns after repair, with no overflow, and the run
  ended in detailed routing when the machine was shut down. Its build
  folder was lost with the machine.
* place-repeat-1 to place-repeat-5 (same record, section 2): five
  placements of the top from one ``2_pdn.odb``, each with a different
  global placement; the cause and its fix are in the record.
* lane-views-sta-1 (same record, section 3): ``signoff
  run --only slack,clocks`` on the layout of top-signoff-6 with the lane's
  hand-off views at their own corner extraction in place of the flow's
  views; its figures equal those of top-signoff-6.
* release-make-2 and release-make-3, with the runs listed under each
  (record: clean-checkout sign-off, 1.0, section 1): ``make signoff
  SIGNOFF_RECORD=1`` from clean clones of commits 39fa07a and 4fc9c6c,
  side by side at 8 threads. Every step passed but the top's sign-off
  run, which failed electrical (one clock root with 9 loads) in
  release-make-2 and rtl in release-make-3. Idle power was 2.8% in both
  (6.86 of 243.66 mW and 6.88 of 242.91 mW). rtl-rerun-1 ran the rtl
  check alone again on release-make-3's files, with the same result.
* equiv-probe-1 (same record, section 1.2): a combinational comparison
  of release-make-3's final netlist with release-make-2's, cut at every
  flip-flop, clock gate and macro (ABC ``cec``, 35,050 points equal).
* lane-release-1, lane-release-2 (same record, section 4): ``signoff run
  signoff/vsr_lane.toml --release`` in the clones of release-make-2 and
  release-make-3 after their lane steps, on the same lane database.
* top-eco-18, top-signoff-9, flat-sta-9, top-power-8 (same record,
  section 1.1): the ECO stage of commit 92b2dac on release-make-2's routed
  database, in a copy of that build, and the full sign-off run of its
  result with ``--record`` (SIGNOFF PASS, 30 checks), flat timing and idle
  power (2.8%) of the same layout.
* top-release-1 (same record, section 4): ``signoff run
  signoff/sterna_vsr.toml --release`` on the layout of top-signoff-9,
  SIGNOFF PASS with 31 checks, the record check among them.
* lane-release-3, lane-release-4 (same record, section 5.1): the lane's
  release run in the clones of release-make-4 and release-make-5, on lane
  databases alike to those of release-make-2 and -3.
* release-make-5 (same record, section 5.1): a second clean clone of
  commit c4dc81b beside release-make-4; identical to it through the clock
  tree, stopped in detailed routing.
* rtl-probe-1 (same record, section 5.2): the top's rtl check alone on
  release-make-4's floorplan, placement, clock-tree and global-route
  databases (FAIL), on release-make-2's final database and on a database of
  the synthesized netlist (PASS).
* rtl-standin-1 (same record, section 5.3): ``make check-top-rtl-synth``
  on release-make-4's synthesized netlist (PASS) and on a copy with one
  gate changed (FAIL).
* step-logic-1 (same record, section 5.3): the verdict logic of ``make
  signoff``'s sign-off steps, fed six verdicts by a stand-in script.
* release-make-4 and the runs under it, lane-signoff-11 to top-power-9
  (same record, section 5.4): ``make signoff SIGNOFF_RECORD=1`` from a
  clean clone of commit c4dc81b. Every step passed but the top's sign-off
  run, which failed rtl alone (29 checks passing, DRC and LVS among them);
  that commit has no pending rows. Flat timing passed (its worst setup path
  is the ``pix_tready`` input budget) and idle power was 2.8%.
* ci-7dc521e: ``bash .ci/run`` from a clean clone of commit 7dc521e with
  an empty HOME, at low priority beside two sign-off builds; passed in
  1,699 s.
* release-make-6 and the runs under it, lane-signoff-12 to top-power-10
  (record: clean-checkout sign-off, 1.0, section 5.6): ``make signoff
  SIGNOFF_RECORD=1`` from a clean clone of commit 7dc521e, the release
  1.0 run. Its top placement, routed and final databases and views
  equal release-make-4's byte for byte. The lane passed sign-off, the top ended SIGNOFF OPEN on its rtl
  check alone, and every own check passed but the floorplan-targets step,
  which failed on a race of two sub-makes over a stamp file before its
  check ran.
* floorplan-chk-1: ``make check-top-floorplan THREADS=8`` alone in
  release-make-6's build after the run; 10 of 10 items passed.
* lane-release-5, top-release-2: the release runs of both levels in
  release-make-6's build (same record, sections 5.6 and 5.7): the lane's
  SIGNOFF PASS with 29 checks, the top's SIGNOFF FAIL on rtl alone (30
  checks pass), since a release run takes no pending row.
* stamp-race-1 (same record, section 5.5): parallel renewals of one
  content stamp with the old and the new stamp rule.
* ci-41f48af: ``bash .ci/run`` from a clean clone of commit 41f48af (the
  stamp fix and the release records) with an empty HOME, at low priority
  beside the top's release run; passed in 1,448 s.
* rtl-rerun-2 (record: clean-checkout sign-off, 1.0, section 6.1): the
  sign-off command's rtl check alone on release-make-6's final database;
  open on the same three 'tool:' rows as top-signoff-11.
* antenna-strict-1, antenna-strict-2, antenna-demo-1 (same record, section
  6.2): the stricter copy of the kit's antenna deck on release-make-6's
  final GDS of both levels, by hand and by ``make antenna-strict``, and on
  the small failing layout of ``make antenna-strict-demo``. The top's worst
  ratio is 200.5 on one net (bar 220, kit limit 200); the lane has none
  over 200.
* ci-1f5e79d: ``bash .ci/run`` from a clean clone of commit 1f5e79d (the
  stricter antenna reading, with its demonstration in CI) with an empty
  HOME, at low priority beside release-make-7; passed in 1,099 s.
* release-make-7 and the runs under it, lane-signoff-13 to top-power-11
  (record: clean-checkout sign-off, 1.0, section 7): ``make signoff
  SIGNOFF_RECORD=1`` from a clean clone of commit 367dcd0, the release
  1.0 run. Every step passed or is open on 'tool:' rows, and the run
  exited 0. Its lane, top placement-to-final databases and views repeat
  release-make-6's (byte for byte, or but for dates and a few bytes of
  the placed, clock-tree and global-route databases), so its stage figures
  are release-make-6's; the floorplan-targets step (floorplan-chk-2)
  passed within the run.
* lane-release-6, top-release-3: the release runs of both levels in
  release-make-7's build (same record, section 7).
* antenna-strict-3: ``make antenna-strict`` of commit 4c91180 on
  release-make-7's GDS; the figures of antenna-strict-2.
* step-antenna-1 (record: clean-checkout sign-off, 1.0, section 7):
  ``make signoff-step-antenna`` and ``make signoff-summary`` from a clone
  of commit 37055ba on release-make-7's build. The step passed in 24
  minutes (figures of antenna-strict-2), and the summary of all twelve
  steps exited 0 with the top open on its 'tool:' rows.
* hold-classes-1 (record: release 1.1, section 1): every one of the
  3,831 delay cells of release-make-7's final top assigned to the worst
  hold path through it without the delay cells, from
  flow/reports/delay_cells.tcl in four sessions (both modes, two parts
  each) and delay_classes.py. The paths into the SRAMs hold 3,180 cells
  (2,065 through a reported path, 1,115 by their endpoint), input ports
  into the west strip 226.
* sram-bound-1 (same record, section 2): setup and hold of the paths into
  and out of the SRAMs on release-make-7's final top at the slow corner.
  Into the macro: A_DIN +0.784 ns (the merge path from forward_hit, with
  3.3 ns of hold delay cells on it), A_ADDR +5.19 ns, A_MEN, A_WEN and
  A_REN above +5.5 ns; out of it, A_DOUT to the read data register
  +0.82 ns. A hold path into A_DIN: SRAM hold time 0.868 ns at the slow
  corner and 0.342 ns at the fast one.
* flat-boundary-1 (same record, section 3): the flat timing of
  release-make-7's sign-off netlists and parasitics with the lane boundary
  report of rst_n and clk_en. Worst hold: rst_n +0.280 ns and clk_en
  +1.270 ns at the fast corner in both modes, all from the merged
  flip-flops lane_rst_n[0] and lane_en[0].
* top-synth-3: the RTL of commit 9b0d100; the synthesized netlist holds
  dist_rst_n, lane_rst_n[0..3] and lane_en[0..3] as nine flip-flops, each
  driving one rst_n or clk_en.
* bench-keep-1: ``make bench`` on that RTL, eleven runs pass.
* top-place-23, top-cts-19 (same record, section 4): the copies fixed
  beside the lane pins (dist_rst_n at its one load in the west strip) and
  the SRAM roots as the tree builder balanced them: 0.02 to 0.48 ns ahead
  of their channels, 957 endpoints with hold misses (worst -0.28 ns) and
  1,619 hold cells. Stopped after the clock tree.
* top-cts-20, top-groute-31 (same record, section 4): the SRAM roots fed
  from the gate's buffer, trimmed to 0.696 to 0.826 ns ahead of their
  channels; 296 endpoints with hold misses before repair (worst
  -0.22 ns), 238 delay cells after the clock tree stage and 311 after
  global route (release 1.0: 3,584 and 3,735). Global route without
  overflow, -0.28 ns of setup (u_dist cull paths) and -0.01 ns of hold
  after its repair, as release 1.0's top-groute-30 (-0.28 and -0.08).
* antenna-car-1 (same record, section 5): OpenROAD's antenna check on
  release-make-7's final top, with the cumulative limits 10% below the
  rules: 38 nets, against none at the rules' limits. The strict reading's
  net19049 reads 199.82 in this check at Metal4 (49.58, 42.07 and 108.17
  on Metal2 to Metal4, the strict reading's figures).
* ci-6bf5aca: ``bash .ci/run`` from a clean clone of commit 6bf5aca, with
  release 1.1's RTL and flow, with an empty HOME at low priority beside
  release-make-8: exit 0 after 1,365 s.
* top-route-9 (record: release 1.1, section 10): the route stage of
  commit 7ded911 on release-make-8's global route, at 6 threads: no
  routing violation; its antenna passes with the cumulative limits 2%
  below the rules' named 156 nets, then 20, 2 and none, and OpenROAD's
  repair put in 318 diodes. Its ECO stage (top-eco-23) found 3 nets over
  the lowered limits in its first round, 11 diodes, and none after, and
  ended with setup +0.049 ns and hold +0.050 ns; 348 delay cells in the
  final netlist. antenna-check-1: ``signoff run --only antenna`` on that
  final database, pass. antenna-strict-5: ``make antenna-strict`` on its
  final GDS, no item in the lane or the top, pass.
* ci-cca83f6: ``bash .ci/run`` from a clean clone of commit cca83f6 (the
  route-stage antenna margin, the empty pending list), with an empty HOME
  at low priority beside other runs: exit 0 after 1,120 s.
* release-make-8 (record: release 1.1, section 7): ``make signoff
  SIGNOFF_RECORD=1`` from a clean clone of commit 6bf5aca, from 04:20.
  The lane's layout and sign-off passed (SIGNOFF PASS, 27 checks; lock
  not applicable, since the clone had no lock beside it), and so did the
  latency, four-state and lane scan-flush steps. The top's placement,
  clock tree and global route repeated the figures of top-place-23,
  top-cts-20 and top-groute-31, and its detailed route ended at 06:01
  with no violation. In the ECO stage's first round the antenna check with
  the lowered limits named 44, 16 and 10 nets in turn, and a fourth check
  named 7 more after the last pass, put diodes on them and took their
  wires off with no detailed route to follow. The run was stopped at
  07:06 in its ECO stage; commit 6205eb7 fixes the loop.
* candidate-make-1 (same record, section 7): ``make signoff
  SIGNOFF_RECORD=1`` of commit 6205eb7 in a copy of release-make-8's
  build, from 06:54: the stages up to the detailed route, which 6205eb7
  does not change, are release-make-8's, and the ECO stage and everything
  after it ran anew. The top's sign-off failed on antenna (top-signoff-13),
  so the candidate is not a release.
* lane-signoff-14, top-eco-22, top-signoff-13, top-power-12 (record:
  release 1.1, section 7): the runs of candidate-make-1. The lane passed
  28 checks, the lock among them. The ECO stage ended after three rounds
  with setup +0.052 ns and hold +0.051 ns on its own extraction and 5 nets
  over its lowered antenna limits. The top's sign-off failed its antenna
  check on 5 crossbar nets between 200.96 and 277.45 and passed rtl (7 of
  7, two compare points on random cycles), slack, clocks, corners,
  electrical, routing, IR, power, equiv, gatesim and LVS. Idle power 3.3%
  of full load (8.06 of 241.43 mW).
* hold-classes-2 (record: release 1.1, section 9): the 351 delay cells of
  candidate-make-1's final top, none on the paths into the SRAMs.
* flat-sta-13 (record: release 1.1, section 7): the flat timing step of
  candidate-make-1, PASS, with the lane boundary report of rst_n and
  clk_en (worst hold at the fast corner +0.444 and +0.937 ns).
* antenna-strict-4 (record: release 1.1, section 7): the antenna step of
  candidate-make-1. Lane: no item. Top: 12 gate polygons above 200
  (201.9 to 299.1) on the crossbar nets of top-signoff-13; FAIL.
* idle-trace-1 (record: release 1.1, section 11): the idle window of
  top-power-11 (release 1.0) and top-power-12 (candidate-make-1), each
  cell of the top level on its own (``flow/reports/instance_power.tcl``
  and ``instance_power.py``, by hand): of the 1.17 mW more, 0.78 mW is in
  the four lane copies' roots and the 33 buffers that serve them alone,
  29 of them the tree builder's sg13g2_buf_16 padding.
* top-cts-21 (same record, section 11): a trial of the clock tree stage
  with each copies' root fed from its lane's clock pin net, on
  release-make-9's placement at 4 threads: 29 padding buffers removed, 38
  trim buffers added, 244 hold buffers, setup +0.10 ns and hold +0.05 ns;
  about 0.46 mW less at idle by estimate; not adopted.
* release-make-9 (record: release 1.1, section 12): ``make signoff
  SIGNOFF_RECORD=1`` of a clean clone of commit f665e5c at 8 threads,
  11:40 to 14:35 UTC, with the lock beside the clone; exit 0, every step
  passed. The release 1.1 run.
* lane-signoff-15, lane-release-7 (same record): the lane's sign-off run
  in release-make-9 (SIGNOFF PASS, 28 checks, the lock among them) and its
  release run (SIGNOFF PASS, 29 checks).
* top-groute-32, top-route-10, top-eco-24 (same record): the top's global
  route, detailed route and ECO stages of release-make-9. No overflow; the
  route's antenna passes named 156, 20, 2 and no nets over the lowered
  limits, no routing violation; the routed and ECO databases are byte for
  byte those of top-route-9 and top-eco-23.
* top-signoff-14, top-release-4 (same record): the top's sign-off run in
  release-make-9, SIGNOFF PASS with 30 checks, rtl and antenna among them,
  and its release run, SIGNOFF PASS with 31 checks, the record check
  among them (20 of 20).
* top-power-13, antenna-strict-6, flat-sta-14 (same record): the idle
  power (3.3%, 8.06 of 241.42 mW), stricter antenna (no item at either
  level) and flat timing (PASS, setup +0.049 ns, hold +0.050 ns) steps of
  release-make-9.
* hold-classes-3 (same record): the 348 delay cells of release-make-9's
  final top by class (runs/hold_classes/release_1_1.rst).
* budgets-3 (same record): ``make budgets`` in release-make-9's build,
  the tables of the integration notes, section 4.
* top-eco-13, top-eco-14 (record: clean-checkout sign-off, 1.0, section
  6): the ECO stage with
  design-level slew and capacitance limits 3% and 1% inside the kit's,
  on top-route-3; both stopped, since the limits stood in for the larger
  Liberty limits of strong cells.

The standard-cell area of the top runs is not separated from the macros in
the placement report (5.8 mm2 of instances with the macros and lanes, 78%
of the core).

2. Bench
========

The workload run of the testbench gives the window time in the following
table, on the RTL of each commit that changed it.

=================================================== ===============
RTL                                                 window_cycles
=================================================== ===============
first integration                                   56,388
one grant per lane a cycle, two-cycle cull          56,775
TEST_INTERVAL 3                                     56,769
transport stage between the west skid and the cull  56,770
=================================================== ===============

The limit is 60,000 cycles. The window holds 225,071 pixel steps.
