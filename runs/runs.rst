.. ============================================================================
.. runs.rst : layout runs of xei at 80 lanes
.. ============================================================================

========================
Veszprem-XEI Layout Runs
========================

1. Runs
=======

Every layout run of the 80-lane design is listed below, newest last. A run is
named by the commit of the files it used. Setup is the worst slack at the slow
corner and hold the worst at the fast corner, both in the functional mode
unless the record says otherwise. Placed figures use the placement estimate
with ideal clocks, routed figures the extracted wires with propagated clocks,
each corner in a session of its own (``make stage-timing``). Figures of paths
through an SRAM rest on its typical-only view and are estimates. Overflow is
that of global routing and DRC the count of the detailed router's markers.
Area is the core area and cells are standard cells without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 9 9 9 8 6 9 8

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 01 ci-flow
     - 8911fdd with uncommitted changes to the flow scripts
     - placed
     - -20.2
     - not read
     - not read
     - not run
     - not run
     - 22,176.5
     - 42,936
   * - 02 cts
     - 8911fdd with the flow changes of run 01
     - tree
     - +16.3
     - not read
     - +15.0
     - not run
     - not run
     - 22,279
     - not read
   * - 03 route
     - 8911fdd with the changes of runs 01 and 02
     - routed
     - void
     - void
     - void
     - 0
     - 0
     - 22,279
     - not read
   * - 04 gds
     - 96ca6b3 with the changes of runs 01 and 02
     - GDS
     - void
     - void
     - void
     - 0
     - 0
     - 22,279
     - not read
   * - 05 routed timing
     - 96ca6b3 with the changes of runs 01 to 04
     - routed
     - +16.3
     - not read
     - +9.1
     - 0
     - 0
     - 22,279
     - not read
   * - 06 eco
     - 96ca6b3 with the changes of runs 01 to 05
     - ECO
     - +5.6
     - not read
     - +14.7
     - 0
     - 0
     - 22,279
     - not read
   * - 07 sign-off
     - 351ee71 with the changes of runs 01 to 06
     - sign-off
     - +13.3
     - not read
     - +13.8
     - 0
     - 0
     - 22,279
     - 47,502
   * - 08 outline
     - 351ee71 with the changes of run 07
     - sign-off
     - +7.0
     - not read
     - +14.3
     - 0
     - 0
     - 19,046.8
     - not read
   * - 09 sign-off pass
     - 1735580
     - sign-off
     - +15.5
     - 0
     - +8.9
     - 0
     - 0
     - 19,046.8
     - 47,618
   * - 10 clean make signoff
     - 97c2d03, from a clean checkout
     - sign-off
     - +15.5
     - 0
     - +8.9
     - 0
     - 0
     - 19,046.8
     - 47,618
   * - 11 bump grid
     - 5d2e54a
     - sign-off
     - +15.1
     - 0
     - +10.7
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 12 hand-off views
     - 2a57acf, layout of run 11
     - views
     - +15.1
     - 0
     - +10.5
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 13 release sign-off
     - 77d92d6 (release 1.0)
     - sign-off
     - +15.1
     - 0
     - +10.7
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 14 clean make signoff
     - 77d92d6, from a clean checkout
     - sign-off
     - +15.1
     - 0
     - +10.7
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 15 IR positions
     - 77d92d6 layout, scripts of the next commit
     - IR only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 16 power baseline
     - 77d92d6 layout, scripts of 3337b94
     - power only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 47,308
   * - 17 trial of the gating
     - 45f63d4 with an uncommitted first form of 37f046d
     - GDS
     - +6.8 (router)
     - not read
     - +14.3 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 18 gated fourth pass
     - 37f046d layout, sign-off of 2c1d550
     - sign-off
     - +11.4
     - 0
     - +12.3
     - 0
     - 0
     - 19,046.8
     - 46,641
   * - 19 extra testbench
     - 9e1dad5, layout of run 18
     - function
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19,046.8
     - 46,641
   * - 20 IR positions
     - 25b7897, layout of run 18
     - IR only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 46,641
   * - 21 release sign-off
     - 98b8f1d (release 1.1)
     - sign-off
     - +11.4
     - 0
     - +12.3
     - 0
     - 0
     - 19,046.8
     - 46,641
   * - 22 clean make signoff
     - 98b8f1d, from a clean checkout
     - sign-off
     - +11.4
     - 0
     - +12.3
     - 0
     - 0
     - 19,046.8
     - 46,641
   * - 23 trial of the readies
     - 10712a1 with an uncommitted first form of 2c61907
     - GDS
     - +17.2 (router)
     - not read
     - +14.6 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 24 registered readies
     - 2c61907 layout, sign-off without the testbench checks
     - sign-off
     - +28.2
     - 0
     - +13.9
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 25 registered readies
     - 2c61907 layout, sign-off of 949a855
     - sign-off
     - +28.2
     - 0
     - +13.9
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 26 IR positions
     - 2c61907 layout, scripts of fce2344
     - IR only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 27 power by unit
     - 2c61907 layout, scripts of fce2344
     - power only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 28 CI
     - 0cd6e38, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 29 release sign-off
     - f875228 (release 1.2)
     - sign-off
     - +28.2
     - 0
     - +13.9
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 30 clean make signoff
     - f875228, from a clean checkout
     - sign-off
     - +28.2
     - 0
     - +13.9
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 31 hold analysis
     - dda13b7, rebuilt from a clean build folder
     - routed
     - +20.3 (router)
     - not read
     - +10.3 (router)
     - 0
     - 0
     - 19,046.8
     - 48,140
   * - 32 trial: margins 2 and 3 ps
     - 66e4451 with uncommitted flow changes
     - routed
     - +21.0 (router)
     - not read
     - +5.0 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 33 trial: margins -0.01 and 3 ps
     - 66e4451 with uncommitted flow changes
     - routed
     - +21.3 (router)
     - not read
     - +6.7 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 34 trial: SRAM branch at the root
     - 66e4451 with uncommitted flow changes
     - routed
     - +19.4 (router)
     - not read
     - +8.2 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 35 trial: as 34, margin -0.01 ps
     - 66e4451 with uncommitted flow changes
     - routed
     - +16.8 (router)
     - not read
     - +8.2 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 36 trial: as 35, chain order
     - 66e4451 with uncommitted flow changes
     - routed
     - +14.1 (router)
     - not read
     - +9.4 (router)
     - 0
     - 0
     - 19,046.8
     - not read
   * - 37 trial: SRAM branch at the first branch point
     - 66e4451 with uncommitted flow changes
     - sign-off, slack and clocks only
     - +27.1
     - 0
     - +8.3
     - 0
     - 0
     - 19,046.8
     - not read
   * - 38 reviewed flow
     - c925549
     - routed
     - +18.8 (router)
     - not read
     - +5.1 (router)
     - 0
     - 0
     - 19,046.8
     - 43,605
   * - 39 sign-off
     - c925549, layout of run 38
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,605
   * - 40 release sign-off
     - 1d223a6 (release 1.3)
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,605
   * - 41 clean make signoff
     - 1d223a6, from a clean checkout
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,605
   * - 42 CI
     - 85cf9d9, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 43 IR positions
     - 1d223a6 layout of run 38
     - IR only
     - not run
     - not run
     - not run
     - 0
     - 0
     - 19,046.8
     - 43,605
   * - 44 release 1.3 netlist at 800 ps
     - 699fae0, netlist of release 1.3
     - placed
     - -70.6
     - -8,214.5
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 45 grade 1250, synthesized for 800 ps
     - 699fae0
     - sign-off timing only
     - +19.5
     - 0
     - +6.2
     - 2
     - 0
     - 19,046.8
     - 47,642
   * - 46 IR rise of release 1.3
     - f875228 rebuilt, and run 39
     - IR only
     - not run
     - not run
     - not run
     - not read
     - not read
     - 19,046.8
     - 48,140
   * - 47 grade 1250 sign-off
     - 7704c51, layout of run 45 rebuilt
     - sign-off
     - +19.5
     - 0
     - +6.2
     - 2
     - 0
     - 19,046.8
     - 47,642
   * - 48 grade 1062 make signoff
     - 8599e26
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 6
     - 0
     - 19,046.8
     - 43,605
   * - 49 grade 1250 IR positions
     - 7704c51, layout of run 47
     - IR only
     - not run
     - not run
     - not run
     - 2
     - 0
     - 19,046.8
     - 47,642
   * - 50 release sign-off, 1062
     - 363f2fa (release 1.4)
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 6
     - 0
     - 19,046.8
     - 43,605
   * - 51 release sign-off, 1250
     - 363f2fa (release 1.4)
     - sign-off
     - +19.5
     - 0
     - +6.2
     - 2
     - 0
     - 19,046.8
     - 47,642
   * - 52 clean make signoff, 1062
     - 363f2fa, from a clean checkout
     - sign-off
     - +24.4
     - 0
     - +5.4
     - 6
     - 0
     - 19,046.8
     - 43,605
   * - 53 clean make signoff, 1250
     - 363f2fa, from a clean checkout
     - sign-off
     - +19.5
     - 0
     - +6.2
     - 2
     - 0
     - 19,046.8
     - 47,642
   * - 54 CI
     - 363f2fa, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 55 CI
     - 6767dff, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 56 ECO trial, 1062
     - 404828f
     - sign-off, no function
     - +24.6
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 57 ECO trial, 1250
     - 404828f
     - routed ECO
     - +14.9
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,674
   * - 58 exact range test
     - trial RTL, not committed
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not placed
   * - 59 ECO sign-off, 1062
     - ebb446b
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 60 ECO sign-off, 1250
     - ebb446b
     - sign-off
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,674
   * - 61 faults, 1250
     - ebb446b
     - sign-off faults
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 62 clean make signoff, 1062
     - 3191760, from a clean checkout
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 63 clean build, 1250
     - 3191760, from a clean checkout
     - routed ECO
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 47,674
   * - 64 CI
     - 3191760, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 65 clean make signoff, 1062
     - a39df3f (release 1.5)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 66 clean make signoff, 1250
     - a39df3f (release 1.5)
     - sign-off
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,674
   * - 67 clean make eco, 1062
     - dcb2d3a, from a clean checkout
     - routed ECO 1
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 68 ECO 1 IR, both grades
     - 5204ea6
     - sign-off IR
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - 43,644 and 47,674
   * - 69 ECO 2 first form, both grades
     - trial RTL, not committed
     - ECO cones
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not placed
   * - 70 ECO 2 forms
     - trial RTL, not committed
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not placed
   * - 71 ECO 2, 1062
     - dcb2d3a
     - sign-off, no function
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,688
   * - 71 ECO 2, 1250
     - dcb2d3a
     - sign-off, no function
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,715
   * - 72 ECO 2 sign-off, 1062
     - 3b96b47
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,688
   * - 73 IR positions, ECO 1, 1062
     - 14454a5
     - sign-off IR
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - 43,644
   * - 74 IR positions, ECO 1, 1250
     - 14454a5
     - sign-off IR
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - 47,674
   * - 75 ECO 2 figures, 1062
     - 3b96b47, fault of R46 mended
     - sign-off, recorded
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,688
   * - 76 ECO 2 figures, 1250
     - 3b96b47, fault of R46 mended
     - sign-off, recorded
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,715
   * - 77 mutants, ECO 2, 1062
     - e00c4bc
     - sign-off mutants
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 78 IR positions, ECO 2, 1062
     - 1aa8d3e
     - sign-off IR
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - 43,688
   * - 79 IR positions, ECO 2, 1250
     - 1aa8d3e
     - sign-off IR
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - 47,715
   * - 80 clean make signoff, 1062
     - 1f627f3, from a clean checkout
     - sign-off, stopped
     - +24.4
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,644
   * - 81 clean make signoff, 1062
     - cb4eee6 (release 1.6)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 43,688
   * - 82 clean make signoff, 1250
     - cb4eee6 (release 1.6)
     - sign-off
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 47,715
   * - 83 CI
     - cb4eee6, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 84 rebuild, both grades
     - a6d4e6d
     - routed
     - not read
     - not read
     - not read
     - not read
     - not read
     - 19,046.8
     - 43,688 and 47,715
   * - 85 spare trial, 1062
     - 4dce161 with a scratch configuration
     - sign-off, four checks
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 43,734
   * - 86 spare trial, 1062
     - the same, exceptions added
     - sign-off, four checks
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 43,734
   * - 87 spare layout, 1062
     - e9ac2da
     - routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 88 spare layout, 1250
     - e9ac2da
     - routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 89 spare sign-off, 1062
     - e9ac2da
     - sign-off, failed
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 90 spare sign-off, 1062
     - d6ac950, recorded
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 91 spare sign-off, 1250
     - d6ac950, recorded
     - sign-off
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 92 clean make signoff, 1062
     - c35c888 (release 1.7)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 93 clean make signoff, 1250
     - c35c888 (release 1.7)
     - sign-off
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 94 CI
     - c35c888, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 95 ECO 3 trial, 1062
     - 54e9001
     - sign-off, partial
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 96 ECO 3 trial, 1250
     - 54e9001
     - sign-off, partial
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 97 ECO 3 layout, both grades
     - fa048f6
     - routed
     - not read
     - not read
     - not read
     - 0
     - 0
     - 19,046.8
     - 44,606 and 49,313
   * - 98 ECO 3 sign-off, 1062
     - dd4e4f6, recorded
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 99 ECO 3 sign-off, 1250
     - dd4e4f6, recorded
     - sign-off
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 100 clean make signoff, 1062
     - eb32102 (release 1.8)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 101 clean make signoff, 1250
     - eb32102 (release 1.8)
     - sign-off
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 102 CI
     - eb32102, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8
     - not read
   * - 103 square, trial
     - 3785942, development checkout
     - sign-off
     - +29.2
     - 0
     - +4.9
     - 1
     - 0
     - 19,073.0
     - 44,699
   * - 104 square, faults
     - 3785942, development checkout
     - sign-off
     - +29.2
     - 0
     - +4.9
     - 1
     - 0
     - 19,073.0
     - 44,699
   * - 105 scripts, both grades
     - 3785942, scratch checkout
     - routed
     - not read
     - not read
     - not read
     - not read
     - 0
     - 19,046.8
     - not read
   * - 106 square, SRAMs centred
     - development checkout
     - sign-off
     - +25.3
     - 0
     - +5.5
     - 1
     - 0
     - 19,073.0
     - 44,427
   * - 107 clean make signoff, 1062
     - 5d75b6d (release 1.9)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 108 clean make signoff, 1250
     - 5d75b6d (release 1.9)
     - sign-off
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 109 clean make signoff, square
     - 5d75b6d (release 1.9)
     - sign-off
     - +25.3
     - 0
     - +5.5
     - 1
     - 0
     - 19,073.0
     - 44,427
   * - 110 CI
     - 5d75b6d, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8 and 19,073.0
     - not read
   * - 111 w128, centred
     - development checkout
     - routed
     - +22.0
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 112 w128, flush south
     - development checkout
     - routed
     - +24.1
     - 0
     - +6.1
     - 1
     - 0
     - 19,046.8
     - 46,673
   * - 113 w128, centred
     - development checkout
     - routed
     - +20.9
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 114 w128, release bars
     - development checkout
     - sign-off
     - +29.8
     - 0
     - +5.9
     - 1
     - 0
     - 19,046.8
     - 46,673
   * - 115 w128, record
     - development checkout
     - sign-off
     - +29.8
     - 0
     - +5.9
     - 1
     - 0
     - 19,046.8
     - 46,673
   * - 116 clean make signoff, w128
     - 3392f03 (release 2.0)
     - sign-off
     - +29.8
     - 0
     - +5.9
     - 1
     - 0
     - 19,046.8
     - 46,673
   * - 117 clean make signoff, 1062
     - 3392f03 (release 2.0)
     - sign-off
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - 19,046.8
     - 44,606
   * - 118 clean make signoff, square
     - 3392f03 (release 2.0)
     - sign-off
     - +25.3
     - 0
     - +5.5
     - 1
     - 0
     - 19,073.0
     - 44,427
   * - 119 clean make signoff, 1250
     - 3392f03 (release 2.0)
     - sign-off
     - +19.4
     - 0
     - +6.2
     - 0
     - 0
     - 19,046.8
     - 49,313
   * - 120 CI
     - 3392f03, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8 and 19,073.0
     - not read
   * - 121 xei, reset hold by an AND
     - development checkout
     - routed
     - +20.9
     - 0
     - +6.3
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 122 1250, reset hold by an AND
     - development checkout
     - routed
     - +20.7
     - 0
     - +6.4
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 123 square, reset hold by an AND
     - development checkout
     - routed
     - +22.4
     - 0
     - +6.1
     - not read
     - 0
     - 19,073.0
     - not counted
   * - 124 w128, reset hold by an AND
     - development checkout
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19,046.8
     - not counted
   * - 125 xei, held synchronizer
     - development checkout
     - routed
     - +21.3
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 126 square, held synchronizer
     - development checkout
     - routed
     - +18.6
     - 0
     - +6.4
     - not read
     - 0
     - 19,073.0
     - not counted
   * - 127 xei, repair of failing paths
     - development checkout
     - routed
     - +15.6
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 128 w128, repair of failing paths
     - development checkout
     - routed
     - +20.5
     - 0
     - +6.4
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 129 xei, held release, 1.51%
     - development checkout
     - routed
     - +8.8
     - 0
     - +6.0
     - not read
     - 0
     - 19,046.8
     - not counted
   * - 130 xei, change 4
     - development checkout
     - routed
     - +8.8
     - 0
     - +6.0
     - not read
     - 0
     - 19,046.8
     - 45,018
   * - 131 1250, change 4
     - development checkout
     - routed
     - +38.7
     - 0
     - +6.3
     - not read
     - 0
     - 19,046.8
     - 47,559
   * - 132 square, change 4
     - development checkout
     - routed
     - +30.4
     - 0
     - +6.2
     - not read
     - 0
     - 19,073.0
     - 45,044
   * - 133 w128, change 4
     - development checkout
     - routed
     - +32.6
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - 45,876
   * - 134 xei, sign-off
     - development checkout
     - sign-off
     - +15.3
     - 0
     - +1.95
     - not read
     - 0
     - 19,046.8
     - 45,018
   * - 135 1250, sign-off
     - development checkout
     - sign-off
     - +45.8
     - 0
     - +2.85
     - not read
     - 0
     - 19,046.8
     - 47,559
   * - 136 square, sign-off
     - development checkout
     - sign-off
     - +33.6
     - 0
     - +1.21
     - not read
     - 0
     - 19,073.0
     - 45,044
   * - 137 w128, sign-off
     - development checkout
     - sign-off
     - +43.7
     - 0
     - +5.22
     - not read
     - 0
     - 19,046.8
     - 45,876
   * - 138 clean make signoff, 1062
     - 2532875 (release 2.1)
     - sign-off
     - +15.3
     - 0
     - +1.95
     - not read
     - 0
     - 19,046.8
     - 45,018
   * - 139 clean make signoff, 1250
     - 2532875 (release 2.1)
     - sign-off
     - +45.8
     - 0
     - +2.85
     - not read
     - 0
     - 19,046.8
     - 47,559
   * - 140 clean make signoff, square
     - 2532875 (release 2.1)
     - sign-off
     - +33.6
     - 0
     - +1.21
     - not read
     - 0
     - 19,073.0
     - 45,044
   * - 141 clean make signoff, w128
     - 2532875 (release 2.1)
     - sign-off
     - +43.7
     - 0
     - +5.22
     - not read
     - 0
     - 19,046.8
     - 45,876
   * - 142 CI
     - 2532875, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8 and 19,073.0
     - not read
   * - 143 xei, change 5 first form
     - development checkout (RTL of 31c8983)
     - routed
     - +17.6
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not read
   * - 144 1250, first form
     - development checkout (RTL of 31c8983)
     - routed
     - +18.0
     - 0
     - +6.3
     - not read
     - 0
     - 19,046.8
     - not read
   * - 145 square, first form
     - development checkout (RTL of 31c8983)
     - routed
     - +18.1
     - 0
     - +6.3
     - not read
     - 0
     - 19,073.0
     - not read
   * - 146 w128, first form
     - development checkout (RTL of 31c8983)
     - routed
     - +20.8
     - 0
     - +6.9
     - not read
     - 0
     - 19,046.8
     - not read
   * - 147 xei, sign-off, first form
     - development checkout
     - sign-off
     - +23.3
     - 0
     - +5.10
     - not read
     - 0
     - 19,046.8
     - 44,804
   * - 148 1250, sign-off, first form
     - development checkout
     - stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - 19,046.8
     - not read
   * - 149 xei, held AXI release
     - development checkout
     - routed
     - +33.8
     - 0
     - -2.5
     - not read
     - 0
     - 19,046.8
     - not read
   * - 150 1250, held AXI release
     - development checkout
     - routed
     - +27.2
     - 0
     - +6.2
     - not read
     - 0
     - 19,046.8
     - not read
   * - 151 square, held AXI release
     - development checkout
     - routed
     - +17.2
     - 0
     - +6.5
     - not read
     - 0
     - 19,073.0
     - not read
   * - 152 w128, held AXI release
     - development checkout
     - routed
     - +29.8
     - 0
     - +6.4
     - not read
     - 0
     - 19,046.8
     - not read
   * - 153 xei, slack check
     - development checkout
     - sign-off slack
     - +42.6
     - 0
     - +0.04
     - not read
     - not run
     - 19,046.8
     - not read
   * - 154 xei, ECO by corner
     - development checkout
     - routed
     - +33.8
     - 0
     - +6.4
     - not read
     - 0
     - 19,046.8
     - not read
   * - 155 xei, slack check
     - development checkout
     - sign-off slack
     - +42.6
     - 0
     - +5.37
     - not read
     - not run
     - 19,046.8
     - not read
   * - 156 xei, change 5
     - development checkout (RTL of 2470195)
     - routed
     - +35.3
     - 0
     - +6.2
     - not read
     - 0
     - 19,046.8
     - not read
   * - 157 1250, change 5
     - development checkout (RTL of 2470195)
     - routed
     - +18.2
     - 0
     - +6.2
     - not read
     - 0
     - 19,046.8
     - not read
   * - 158 square, change 5
     - development checkout (RTL of 2470195)
     - routed
     - +24.0
     - 0
     - +6.6
     - not read
     - 0
     - 19,073.0
     - not read
   * - 159 w128, change 5
     - development checkout (RTL of 2470195)
     - routed
     - +28.3
     - 0
     - +6.1
     - not read
     - 0
     - 19,046.8
     - not read
   * - 160 square, slack check
     - development checkout
     - sign-off slack
     - +29.7
     - 0
     - +4.65
     - not read
     - not run
     - 19,073.0
     - not read
   * - 161 xei and square, hold margin 4 ps
     - development checkout
     - routed
     - +35.4 / +23.9
     - 0
     - +4.1
     - not read
     - 0
     - 19,046.8 and 19,073.0
     - not read
   * - 162 xei, sign-off
     - development checkout
     - sign-off, crossings failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - 19,046.8
     - not read
   * - 163 xei, sign-off
     - development checkout
     - sign-off
     - +43.0
     - 0
     - +5.94
     - not read
     - 0
     - 19,046.8
     - 45,555
   * - 164 1250, sign-off
     - development checkout
     - sign-off
     - +20.7
     - 0
     - +3.38
     - not read
     - 0
     - 19,046.8
     - 46,993
   * - 165 square, sign-off
     - development checkout
     - sign-off
     - +29.7
     - 0
     - +4.65
     - not read
     - 0
     - 19,073.0
     - 45,558
   * - 166 w128, sign-off
     - development checkout
     - sign-off
     - +35.9
     - 0
     - +5.99
     - not read
     - 0
     - 19,046.8
     - 45,465
   * - 167 clean make signoff, 1062
     - 8b2a8aa, from a clean checkout
     - sign-off
     - +43.0
     - 0
     - +5.94
     - not read
     - 0
     - 19,046.8
     - 45,555
   * - 168 clean make signoff, 1250
     - 8b2a8aa, from a clean checkout
     - sign-off
     - +20.7
     - 0
     - +3.38
     - not read
     - 0
     - 19,046.8
     - 46,993
   * - 169 clean make signoff, square
     - 8b2a8aa, from a clean checkout
     - sign-off
     - +29.7
     - 0
     - +4.65
     - not read
     - 0
     - 19,073.0
     - 45,558
   * - 170 clean make signoff, w128
     - 8b2a8aa, from a clean checkout
     - sign-off
     - +35.9
     - 0
     - +5.99
     - not read
     - 0
     - 19,046.8
     - 45,465
   * - 171 CI
     - 8b2a8aa, from a clean checkout
     - placed
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,046.8 and 19,073.0
     - not read

Runs 03 and 04 read timing with a script that saw no wires, so their timing
figures are void. Runs 31 to 36 and 38 give the router's own slack after its
routed ECO, hold the lesser of the two modes, and were not signed off. Run 37
was timed by sign-off's slack, clocks and electrical checks alone, and
run 39 failed only the ``rebuilt`` check, since the views of release 1.2
were still committed. Runs 09 to 14, 18, 21 and 22 give hold in the shift mode
at FF, the worst, and runs 24, 25, 29 and 30 the same figure, met in both
modes. Runs
17 and 23 give the router's own figures after its routed ECO, with its own
parasitics, and were not signed off.
Run 12 gives the slack of the standalone hand-off SDCs in a fresh timer
session on the same layout.
Runs 44 to 49 build the 1.25 GHz grade in ``build/flow_1250`` (``make
GRADE=xei_1250``), but for run 46, which rebuilt release 1.2, and run 48,
which is ``make signoff`` of the 1.0625 GHz grade with every own check and
gives run 39's figures again from the same layout. Run 44 gives placed
figures with ideal clocks at SS. Run 45 is sign-off's slack, clocks,
electrical and sdc checks alone. The overflow of runs 45, 47 and 48 is that
left after global routing's last round, which the detailed router cleared
(0 violations). Runs 38 to 43 were recorded with 0 there, but global routing
of that layout ends with 6 tracks over, as run 48 shows. Runs 111 to 113 give the router's own slack after its routed ECO, and
their overflow is that of global routing's last round (``runs/111_w128.rst``).
Runs 116 to 120 release 2.0 from fresh clones (``runs/116_release.rst``).
Runs 121 to 133 lay out every level from the sources of engineering change
4 and give the router's own slack after its routed ECO, and runs 134 to 137
sign them off (``runs/121_eco4.rst``). Run 124 stopped at the floorplan and
runs 121, 123, 125, 127 and 129 at the spare plan, on a utilization bound.
Runs 138 to 142 release 2.1 from fresh clones (``runs/138_release.rst``).
Runs 143 to 161 lay out every level from the sources of engineering change
5 in three forms and give the router's figures of the routed layout at SS
and FF (``make stage-timing``), runs 153, 155 and 160 are sign-off's slack
check alone, and runs 162 to 166 sign them off (``runs/143_eco5.rst``). Run
148 was stopped, and runs 149 and 151 first stopped at the spare plan, on a
utilization bound. Run 149's hold is that of the fast corner alone, which
the routed ECO of that flow did not see. Runs 167 to 171 release 2.2 from
fresh clones (``runs/167_release.rst``).
Run 49 is the IR
check at every position of the bump array on the layout of run 47, and
runs 50 to 55 release both grades. Runs 56 to 61 build and sign off
engineering change 1 on the routed layouts of release 1.4
(``runs/56_eco1.rst``). The ECO's detailed routing ends with 0 violations,
and its overflow is that of the incremental global route. Runs 62 to 66
release 1.5 from fresh clones (``runs/62_release.rst``); their figures are
those of the ECO layouts. Runs 67 to 79 build and sign off engineering
change 2 on the routed layouts of release 1.5 and correct the feed points of
the ECO sign-off (``runs/67_eco2.rst``). Run 71 is sign-off with every check
that needs no testbench, and runs 75 and 76 the checks whose figures are
recorded. Run 77 is the mutants check alone, and runs 68, 73, 74, 78 and 79
sign-off's IR check alone. Runs 80 to 83 release 1.6 from fresh clones
(``runs/80_release.rst``). Their figures are those of the ECO 2 layouts, but
run 80's, which stopped after the base of the 1.0625 GHz grade. Runs 84 to 91 build and sign off the spare layouts of release 1.7 on the
routed layouts of ECO 2 (``runs/84_spare.rst``). Runs 85 and 86 are four
sign-off checks each on a scratch layout with two spare groups, and runs 87
and 88 the spare stage, whose detailed routing ends with 0 violations.
Runs 92 to 94 release 1.7 from fresh clones (``runs/92_release.rst``).
Runs 103 to 106 build and sign off the square derivative ``xei_square``
(``runs/103_square.rst``). Its cells include the 969 spares, and its
overflow is that left after global routing's last round, which the detailed
router cleared. Run 105 rebuilt every released layout of both grades with
the shared scripts and compared their DEFs with release 1.8's. Runs 107
to 110 release 1.9 from fresh clones (``runs/107_release.rst``). Their
figures are those of the ECO 3 layouts and of the derivative.
Run 10 is ``make signoff`` in a fresh clone of commit 97c2d03, which rebuilt
the block from the sources and ran the whole sign-off (SIGNOFF PASS) and the
project's own checks (all passed) in 19.5 minutes, with every figure equal to
run 09's. The
records are listed below.

================================  ===================================================
Record                            Subject
================================  ===================================================
``01_ci_flow.rst``                First placement at 80 lanes
``02_sram_clock.rst``             SRAM clock pins and the shift mode's reset bound
``03_route.rst``                  First routing
``04_sram_gate_place.rst``        Placement of the SRAM clock gates
``05_routed_timing.rst``          Routed timing and the first sign-off of slack
``06_eco.rst``                    ECO stage on the routed database
``07_first_signoff.rst``          First whole sign-off run
``08_outline.rst``                Outline from the placeable area, IR drop
``09_signoff_pass.rst``           Frozen RTL to GDS and a passing sign-off
``11_bump_grid.rst``              Supply grid for a regular bump array
``12_handoff.rst``                Standalone hand-off SDCs and committed views
``13_release.rst``                Release 1.0: sign-off with the release bars and a
                                  clean rebuild (runs 13 and 14)
``15_ir_positions.rst``           IR drop at every position of the bump array
``16_power_baseline.rst``         Power of release 1.0 by unit and by pass
``18_tail_gating.rst``            Lanes of the fourth pass stopped (runs 17 and 18)
``19_checks.rst``                 Extra testbench, CI and IR drop at every position
                                  of the bump array (runs 19 and 20)
``21_release.rst``                Release 1.1: sign-off with the release bars and a
                                  clean rebuild (runs 21 and 22)
``23_axi_registers.rst``          AXI slave with registered readies (runs 23 to 25)
``26_checks.rst``                 IR drop at every position of the bump array, power
                                  by unit and CI of release 1.2 (runs 26 to 28)
``29_release.rst``                Release 1.2: sign-off with the release bars and a
                                  clean rebuild (runs 29 and 30)
``31_hold_analysis.rst``          Hold repair of release 1.2 by class, and the plan
                                  of fixes (run 31)
``32_hold_fixes.rst``             Hold repair at its causes: trials, review and the
                                  layout of release 1.3 (runs 32 to 39)
``40_release.rst``                Release 1.3: sign-off with the release bars, a
                                  clean rebuild and IR drop at every position of
                                  the bump array (runs 40 to 43)
``44_grade_1250_analysis.rst``    Release 1.3 at 800 ps: endpoints by class and
                                  the plan of the 1.25 GHz grade (runs 44 and 45)
``46_ir_rise.rst``                Cause of release 1.3's IR drop rise (run 46)
``47_grade_1250_signoff.rst``     Sign-off of the 1.25 GHz grade and its own
                                  checks (runs 47 to 49)
``50_release.rst``                Release 1.4: sign-off of both grades with the
                                  release bars, clean rebuilds and CI (runs 50
                                  to 55)
``56_eco1.rst``                   Engineering change 1 on both grades: trials,
                                  review, sign-off and faults (runs 56 to 61)
``62_release.rst``                Release 1.5: fresh clones, sign-off of the four
                                  configurations with the release bars, and CI
                                  (runs 62 to 66)
``67_eco2.rst``                   Engineering change 2 on both grades and the feed
                                  points of the ECO sign-off: trials, sign-off and
                                  IR drop at every position (runs 67 to 79)
``80_release.rst``                Release 1.6: fresh clones, sign-off of the six
                                  configurations with the release bars, and CI
                                  (runs 80 to 83)
``84_spare.rst``                  Spare cells in both grades: trial, plan and
                                  replay, insertion and sign-off (runs 84 to 91)
``92_release.rst``                Release 1.7: fresh clones, sign-off of the eight
                                  configurations with the release bars, and CI
                                  (runs 92 to 94)
``95_eco3.rst``                   Engineering change 3 from the spares in both
                                  grades: cones, trials, review, layout and
                                  sign-off (runs 95 to 99)
``100_release.rst``               Release 1.8: fresh clones, sign-off of the ten
                                  configurations with the release bars, and CI
                                  (runs 100 to 102)
``103_square.rst``                Square derivative: trial, faults, the released
                                  layouts with the shared scripts, and the layout
                                  of the release (runs 103 to 106)
``107_release.rst``               Release 1.9: fresh clones, sign-off of the eleven
                                  configurations with the release bars, and CI
                                  (runs 107 to 110)
``111_w128.rst``                  Wide-word derivative: layouts and sign-off
                                  (runs 111 to 115)
``116_release.rst``               Release 2.0: fresh clones and CI (runs 116 to 120)
``121_eco4.rst``                  Engineering change 4: cause, layouts of every
                                  level, utilization of the 1.0625 GHz grade and
                                  sign-off (runs 121 to 137)
``138_release.rst``               Release 2.1: fresh clones, sign-off of the four
                                  levels with the release bars, and CI (runs 138
                                  to 142)
``143_eco5.rst``                  Engineering change 5: cause, the three forms of
                                  the RTL, the routed ECO by corner, layouts and
                                  sign-off (runs 143 to 166)
``167_release.rst``               Release 2.2: fresh clones, sign-off of the four
                                  levels with the release bars, and CI (runs 167
                                  to 171)
================================  ===================================================

``signoff.csv`` holds the figures that the last ``signoff run --record`` of
each configuration wrote (runs 163 to 166 for ``xei``, ``xei_1250``,
``xei_square`` and ``xei_w128``, and for the configurations that run at
commit c56ebf2 runs
59 and 60 for ``xei_eco1`` and ``xei_1250_eco1``, runs 75 and 76 for
``xei_eco2`` and ``xei_1250_eco2``, runs 90 and 91 for ``xei_spare`` and
``xei_1250_spare``, runs 98 and 99 for ``xei_eco3`` and
``xei_1250_eco3``). ``xei_placed.png``, ``xei_1250_placed.png``,
``xei_square_placed.png`` and ``xei_w128_placed.png`` are the placed layouts
of runs 156 to 159, whose routed layouts are ``doc/xei_layout.png``,
``doc/xei_1250_layout.png``, ``doc/xei_square_layout.png`` and
``doc/xei_w128_layout.png``, with the placement by unit of three of them in
``doc/xei_units.png``, ``doc/xei_square_units.png`` and
``doc/xei_w128_units.png``. ``hold_release_1_2.rst`` and ``hold_release_1_3.rst`` are the hold
reports of runs 31 and 39, each with its picture, and
``hold_grade_1250.rst`` that of run 47. ``xei_1250_worst_paths.png`` is the
worst setup path of each class on the routed layout of run 47. ``xei_eco1_layout.png`` and
``xei_1250_eco1_layout.png`` are the ECO layouts of runs 59 and 60, with the
added cells in red, the new register in blue and the removed cells framed.
``xei_eco2_layout.png`` and ``xei_1250_eco2_layout.png`` are the layouts of
engineering change 2 of run 71, marked in the same way against ECO 1's.
``xei_spare_layout.png`` and ``xei_1250_spare_layout.png`` are the spare
layouts of runs 87 and 88, with the spares drawn by type over the tile grid.
``xei_eco3_layout.png`` and ``xei_1250_eco3_layout.png`` are the layouts of
engineering change 3 of run 97, with the used spares ringed red, the moved
registers blue and the wires of the changed nets in the colour of their
layer.
``xei_square_floorplan.png`` and ``xei_square_worst_paths.png`` are the
floorplan and the worst setup path of each class of run 106, and
``xei_w128_floorplan.png`` and ``xei_w128_worst_paths.png`` those of runs
112 and 115.
