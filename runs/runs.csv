run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001,egcf_tile,synth,,,,,,3425.5,25887,5612aea
001-wp2,egcf_tile,synth,,,,,,2985.4,22509,"study, package copy"
001-wp4,egcf_tile,synth,,,,,,3866.8,29277,"study, package copy"
002,egcf_tile,place,-80.6,-738.3,0.6,,,3164.6,23189,"trial, superseded"
003,egcf_tile,place,-5.2,-636.3,-0.2,,,3645.9,25542,"trial, superseded"
004,egcf_tile,place,0.4,0.0,0.3,,,3637.8,25497,5612aea
005,egcf_top,place,-24.9,-49.5,-7.1,0,,3502.9,21395,"trial, superseded"
006,egcf_top,place,58.3,0.0,-6.3,,,3566.7,21721,"trial, superseded"
007,egcf_top,place,97.9,0.0,-6.8,0,,3540.9,21719,5612aea
008,egcf_tile,cts,-4.4,-32.3,-1.3,,,3771.6,26615,"trial, superseded"
009,egcf_tile,route,-8.1,-68.4,1.2,0,0,3784.5,26705,"trial, superseded"
010,egcf_tile,final,3.6,0.0,3.5,0,0,3793.0,26821,8e42e90
010-signoff,egcf_tile,signoff,2.7,0.0,3.5,0,0,3793.0,26821,8e42e90
011,egcf_top,place,92.9,0.0,-11.1,,,3511.6,21718,4ee1183
012,egcf_top,cts,6.4,0.0,4.0,,,3709.7,23497,647606f
013,egcf_top,signoff,34.7,0.0,-74.3,0,,3784.6,23733,21e3857
014,egcf_top,signoff,47.0,0.0,4.2,0,0,3819.0,23937,4458750
015,egcf_top,final,-388.0,-14659.8,1.2,,,,27134,"trial, not kept"
016,egcf_top,place,51.3,0.0,-11.1,,,,25254,"trial, not in the flow"
017,egcf_tile,final,11.9,0.0,-2.4,0,0,3726.1,25880,"trial, 8ce9e95 (input slews rejected by the sdc check)"
018,egcf_tile,cts,,,,,,3720.6,25873,"stopped at route (out of memory), 858a6e3"
019,egcf_tile,signoff,3.1,0.0,6.3,0,0,3750.8,26188,7a2751c
020,egcf_top,route,-65.2,-851.9,-0.5,0,,,27831,"stopped at the route floor, 9c46a04"
021,egcf_top,signoff,1.3,0.0,3.2,0,19,4192.6,28218,6103f8c
023,egcf_top,signoff,7.2,0.0,3.1,0,0,4206.7,28351,"543ca05 (2 slew pins, fixed by the swap stage of 870124e)"
024,egcf_top,eco,-22.0,,-0.2,0,,,,"870124e, make signoff from a clean checkout (swap stage aborted; tile signed off)"
025,egcf_top,signoff,7.2,0.0,3.1,0,0,4206.7,28351,"65013ee, make signoff in run 023's build folder: SIGNOFF-ALL PASS"
026,egcf_top,eco,10.6,0.0,3.9,0,0,,28387,"edf3737 ECO stage on run 024's routed top (trial outside the build; hold with the ECO's 14 ps at the tiles)"
027,egcf_tile,build,,,,,,,,"0c947bf, make signoff from a clean checkout, stopped six minutes into its tile build (ECO setup-uncertainty fault found)"
028,egcf_tile,signoff,3.1,0.0,6.3,0,0,3750.81,26188,"edf3737, make signoff from a clean checkout: identical to run 019"
028,egcf_top,signoff,5.7,0.0,5.0,0,0,4213.5,28404,"edf3737, make signoff from a clean checkout: SIGNOFF-ALL PASS, --release PASS on both levels"
030,egcf_tile,vt shift check,9020.4,,5.1,,,,,"5a0f25d shift check on run 025's databases, scan_en held at its port (was 7581.9 ps setup, phantom clock-gate SE paths)"
030,egcf_top,vt shift check,292.2,,3.1,,,,,"5a0f25d shift check on run 025's databases, scan_en held at its port (was -7073.4 ps setup on scan_en paths); sign-off reads 292.2 ps"
029,egcf_top,route,-28.1,-131.5,3.9,0,0,,27932,"6d66d71, route stage three times on run 025's clock-tree database (runs E, F, G): identical DEF, SPEF and reports"
032,egcf_top,eco,7.2,0.0,3.1,0,0,4208.5,,"dc705e1, release 1.1 patch on run 025's top after its Vt stage (trial in a scratch folder): frozen, equiv, rtl, drc pass; recorded the figures of egcf_top_1v1"
031,egcf_tile,signoff,3.1,0.0,6.3,0,0,3750.81,26188,"842911b, make signoff from a clean checkout: release 1.0's tile (same MD5 sums)"
031,egcf_top,signoff,8.2,0.0,5.1,0,0,4206.7,28297,"842911b, release 1.1 (egcf_top_1v1) from a clean checkout: SIGNOFF-ALL PASS in 2 h 33 min"
034,egcf_top,route,5.1,0.0,4.3,0,0,,27847,"3f125b8, incremental global routes in the repair rounds; N1 and N2 side by side and N3 through make, 4 threads, on run 031's clock-tree database: identical guides, SPEF, reports and DEF; after detailed route -16.0 ps setup, -16.8 ps hold at FF"
034,egcf_top,route,-28.1,-131.5,3.9,0,0,,27932,"124107a (full reroutes without ranking), O1 at 4 threads on the same database: run 029's guides and DEF; after detailed route +5.6 ps setup, -20.2 ps hold at FF"
034,egcf_top,route,-24.3,-73.6,3.8,0,0,,27936,"124107a, O2 through make at 4 threads on the same database: run 031's guides and DEF, not O1's"
034,egcf_top,eco,10.9,0.0,5.1,0,0,,28302,"124107a ECO, E1 and E2 side by side at 4 threads on run 031's routed top: identical guides, SPEF and DEF, the same as run 031's ECO"
034,egcf_top,eco,12.0,0.0,5.1,0,0,,28260,"124107a ECO, E3 at 4 threads on N1's route: two rounds (84 and 13 nets), 53.7 min"
033,egcf_tile,clock and power report,,,,,,,,"eab933d, clock-tree and power report on run 031's final tile: register mean 249.6 ps SS, 134.3 ps FF (sign-off's); 251 tree cells; 324 hold cells; units add to 4.061 mW"
033,egcf_top,clock and power report,,,,,,,,"eab933d, clock-tree and power report on run 031's release 1.1 top: register mean 524.8 ps SS, 314.8 ps FF (sign-off's); 470 tree cells; 1354 hold cells; 93.4 of 125.9 mW outside the tiles, 79.8 mW of it register files"
035,egcf_tile,shift hold,9028.6,0.0,4.8,,,3741.0,26157,"336d2ef, shift-hold stage on run 031's tree database with scan_en held at its port (7599.1 ps setup under the override); the same 294 hold buffers and database"
035,egcf_top,shift hold,340.4,0.0,4.8,,,,26776,"336d2ef, shift-hold stage on run 031's tree database with scan_en held at its port (-6741.2 ps setup under the override); 13 hold buffers instead of 24"
036,egcf_tile,clock slew,,,,,,,,"a69678d clock-path slew on run 031's tile with a 90 ps test limit: worst 76.7 ps at SS (clock_branch_0/A), passes every corner and mode"
036,egcf_top,clock slew,,,,,,,,"a69678d clock-path slew on run 031's release 1.1 top with a 90 ps test limit: worst 164.9 ps at SS (clock_core_trunk_0/A), 16 pins over; 2 clock pins without extracted wire"
037,egcf_tile,signoff,5.1,0.0,7.6,0,0,3733.3,,"ec9dd41, release 1.2 tile tree (three SLVT stages) in a development build: mean arrival 146.0 ps SS, 4 hold cells, clock power 1.114 mW; record fails on power (4.3117 mW)"
038,egcf_top,signoff,3.2,0.0,5.0,0,0,4228.7,28362,"74f0f52, release 1.2 top tree (SLVT, 60 um repeaters) on run 037's tile in a development build: mean arrival 436.5 ps SS, 1431 hold cells, clock power 6.310 mW, power 129.85 mW; ir (VSS 1.62%), levels and record fail"
039,egcf_tile,signoff,5.1,0.0,7.6,0,0,3733.3,25856,"705d72d tile flow on a new machine, the same figures as run 037 build 3; SIGNOFF PASS with --record (power 4.3117 mW)"
039-probe,egcf_top,signoff,3.1,0.0,5.1,,,,,"56c8f64, RTL before the A5/A6 mends, beside build 1: ir VSS 1.6239% at clock_macro_tap3_7, a tap at a row's end beside a register file"
039-b1,egcf_top,signoff,5.2,0.0,5.3,,,,,"787fc93, RTL with the A5/A6 mends: ir VSS 1.5764% at clock_core_free_leaf_49; port skew 49.7 ps at a scan chain's first flop"
039-b2,egcf_top,signoff,5.6,0.0,5.3,0,0,4166.1,27510,"84b4b46, tree cells moved off the rows' ends: ir VSS 1.5167% at clock_core_free_region_5; port skew 59.4 ps; clock slew 201 ps at three leaves; levels (tile run before the mends); flat +5.1/+5.3 ps"
039-b3,egcf_top,signoff,5.8,0.0,5.0,,,,,"23370f7, register files' tree cells moved off the rows' ends, regions repeated: ir passes (VSS 1.33%); port skew 65.6 ps at the scan chain's first flop, whose leaf is fed across tile T5"
040,egcf_tile,signoff,5.1,0.0,7.6,0,0,3733.3,25856,"273f699 make signoff THREADS=8 in the development build folder: run 039's tile, SIGNOFF PASS 28"
040,egcf_top,signoff,3.2,0.0,2.2,0,0,4181.7,27706,"273f699 tree stage: leaves below the middle level on a region of their own, fed through a gap; SIGNOFF PASS 30, port skew 24.6 ps, flat +5.1/+2.2 ps, SIGNOFF-ALL PASS"
041,egcf_top,route,-3.4,-5.5,5.0,0,0,,,"78e4d8e (8243bc7 timer RTL), top from synthesis at 8 threads in the development build folder; global route before detailed route; -45.3 ps setup, -17.2 ps hold at FF after detailed route"
041,egcf_top,eco,5.1,0.0,5.0,0,0,,27858,"78e4d8e ECO stage: rounds of 94 and 14 nets (-49.9 and -12.0 ps before them); Vt and final stages unchanged"
041,egcf_tile,signoff,5.1,0.0,7.6,0,0,3733.3,25856,"bb7335d make signoff THREADS=8 in the development build folder: run 039's tile, SIGNOFF PASS 28"
041,egcf_top,signoff,5.1,0.0,5.0,0,0,4199.9,27858,"bb7335d timer groups while locked (design review A7); SIGNOFF PASS 30, port skew 27.5 ps, flat +5.1/+3.6 ps, 1264 hold cells, 129.90 mW"
