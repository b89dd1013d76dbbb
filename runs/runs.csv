run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_trial_columns,lrc_slice,placed and globally routed (stand-in netlist),+2.312,0.000,-0.283,2,not routed,204015
slice_trial_rows,lrc_slice,placed and globally routed (stand-in netlist),+1.255,0.000,-0.280,6201,not routed,208638
slice_place_1,lrc_slice,placed and globally routed,not read,0.000,not read,1609,not routed,221727
slice_place_2,lrc_slice,placed and globally routed,+0.931,0.000,-0.188,851,not routed,223960
slice_place_3,lrc_slice,placed and globally routed (placement without timing),-1.492,-80.593,-0.214,1459,not routed,222386
slice_place_4,lrc_slice,placed with setup repair and globally routed,+0.936,0.000,-0.188,901,not routed,223988
top_standin_1,lrc_top,placed with setup repair and globally routed (control stand-in; 3266 x 1610),+0.706,0.000,-0.284,54522,not routed,764536
top_standin_2,lrc_top,placed with setup repair and globally routed (control stand-in; 3600 x 1867),+1.005,0.000,-0.262,7206,not routed,745800
slice_place_5,lrc_slice,placed with setup repair and globally routed (serpentine chains),+1.269,0.000,-0.151,771,not routed,223746
top_place_1,lrc_top,placed with setup repair and globally routed (no fence),+0.712,0.000,-0.218,6855,not routed,437020
top_place_fence_trial,lrc_top,placed with setup repair and globally routed (all of u_control fenced north),-1.785,-131.905,+0.090,450670,not routed,489512
top_place_2,lrc_top,placed with setup repair and globally routed (scoreboard fence),+0.496,0.000,+0.097,7642,not routed,445647
slice_route_1,lrc_slice,routed with fill cells and GDS (first clock tree),-0.320,-3.378,-0.444,not kept,0,not kept: the run's folder was rebuilt by a later run
slice_route_2,lrc_slice,routed with fill cells and GDS (estimates from the extraction rules),+0.400,0.000,-0.570,not kept,0,not kept: the run's folder was rebuilt by a later run
slice_route_5,lrc_slice,routed with fill cells and GDS (hold fix on extracted wires),+0.400,0.000,+0.019,2057,0,246944
slice_route_7,lrc_slice,routed with fill cells and GDS (outline for 24% growth; 810.72 x 1137.78),+0.140,0.000,+0.057,1061,0,252744
slice_route_8,lrc_slice,routed with fill cells and GDS (padded gearbox inputs trimmed),+0.493,0.000,+0.057,1061,0,250135
slice_route_9,lrc_slice,routed with fill cells and GDS (middle SRAM columns 3.84 um apart),+0.276,0.000,+0.050,720,0,249070
slice_route_10,lrc_slice,routed with fill cells and GDS (check-bit SRAMs 3.78 um below the columns; variant gap),+0.378,0.000,+0.050,807,0,246677
top_route_3,lrc_top,routed with fill cells and GDS (first; slice views of slice_route_7),+0.522,0.000,-0.070,6369,0,513049
top_route_4,lrc_top,routed with fill cells and GDS (shift hold list; views of slice_route_8),+0.211,0.000,+0.026,7624,0,507584
top_route_5,lrc_top,routed with fill cells and GDS (slice clock pins delayed at the tree),+0.679,0.000,+0.026,8297,0,499228
top_route_6,lrc_top,routed with fill cells and GDS (slice clock delay trimmed on extracted wires),+0.449,0.000,+0.026,8297,0,499134
top_route_7,lrc_top,routed with fill cells and GDS (views of slice_route_9),+0.358,0.000,+0.016,7661,0,506885
slice_route_11,lrc_slice,routed with fill cells and GDS (rows cut 3 um beside macros; variant gap),+0.654,0.000,+0.050,1214,0,247717
top_route_8,lrc_top,routed with fill cells and GDS (first timed on extracted wires; root at the west edge),-0.974,not read,-0.024,not read,0,not kept: the run's folder was rebuilt by a later run
top_route_10,lrc_top,routed with fill cells and GDS (root in the middle of the south edge; north logic 2.2 mm wide),+0.034,0.000,+0.061,not read,0,not kept: the run's folder was rebuilt by a later run
top_route_11,lrc_top,routed with fill cells and GDS (tree skew limit 0.15 ns; divider counter ahead),+0.207,0.000,+0.043,not read,0,not kept: the run's folder was rebuilt by a later run
top_route_12,lrc_top,routed with fill cells and GDS (8 threads; clk_core spread 1.67 ns),-1.014,not read,-0.037,not read,0,not kept: the run's folder was rebuilt by a later run
slice_route_12,lrc_slice,routed with fill cells and GDS (virtual clock latency; extracted wires; slew repair),+0.181,0.000,+0.033,not read,0,240760
top_route_13,lrc_top,routed with fill cells and GDS (placement fences removed before the tree),+0.313,0.000,+0.050,9579,0,not kept: the run's folder was rebuilt by a later run
top_route_14,lrc_top,routed with fill cells and GDS (core reset port copies),+0.274,0.000,+0.030,not read,0,not kept: the run's folder was rebuilt by a later run
slice_route_13,lrc_slice,routed with fill cells and GDS (last-error registers on the free clock),+0.469,0.000,+0.102,540,0,not kept: the run's saved copy has no area report
top_route_15,lrc_top,routed with fill cells and GDS (clock root moved to the east edge after placement),-0.478,not read,-0.007,not read,0,not kept: the run's folder was rebuilt by a later run
top_route_16,lrc_top,routed with fill cells and GDS (gate enables without scan_mode; root fixed after placement),+0.340,0.000,+0.055,8299,0,not kept: the run's folder was rebuilt by a later run
top_route_17,lrc_top,routed with fill cells and GDS (divider counter moved only under the fanout limit),+0.231,0.000,+0.041,7526,0,484795
slice_route_14,lrc_slice,routed with fill cells and GDS (outline 799.7 x 1141.6 um from the routed area; reserves 0.65/0.5/0.15),+0.018,0.000,+0.065,2250,0,242342
slice_route_15,lrc_slice,routed with fill cells and GDS (Metal2 reserve 0.35 and 0.05 above; trials out_b to out_i in closure.rst),+0.523,0.000,+0.042,1,0,not kept: the run's folder was rebuilt by a later run
slice_route_16,lrc_slice,routed with fill cells and GDS (outline 796.8 x 1141.6 um at growth 1.20),+0.158,0.000,+0.071,2,0,not kept: the run's folder was rebuilt by a later run
top_route_18,lrc_top,routed with fill cells and GDS (slice open on TopMetal1; reserves; clock root placed by script; 40.3 um channels),+0.212,0.000,+0.045,1471,0,not kept: the run's saved copy has no area report
top_route_19,lrc_top,routed with fill cells and GDS (39.84 um channels; tree skew limit 0.15),-0.429,not read,+0.068,697,0,not kept: the run's saved copy has no area report
top_skew_3,lrc_top,routed with fill cells and GDS (tree skew limit 0.3),+0.230,0.000,-0.007,544,0,480713
top_route_20,lrc_top,routed with fill cells and GDS (port registers cleared synchronously and settle wait; reset sweep passes),+0.388,0.000,+0.083,184,0,not kept: the run's saved copy has no area report
top_route_21,lrc_top,routed with fill cells and GDS (retry timing of LF-9 merged; output hold margin 0.15),-0.206,not read,-0.016,4,0,not kept: the run's folder was rebuilt by a later run
top_route_22,lrc_top,routed with fill cells and GDS (counter moved ahead again after routing),+0.085,0.000,+0.093,74,0,not kept: the run's folder was rebuilt by a later run
top_route_23,lrc_top,routed with fill cells and GDS (SRAM input buffers; strong driver on the counter's net),+0.119,0.000,+0.054,22,0,not kept: the run's folder was rebuilt by a later run
top_route_24,lrc_top,routed with fill cells and GDS (counter move bounded by the registers it talks to),+0.118,0.000,+0.054,22,0,not kept: the run's folder was rebuilt by a later run
exp_sb,lrc_top,routed with fill cells and GDS (scoreboard logic in its fence; RTL of release 1.0),-0.187,-0.187,+0.096,2,0,499394
top_route_25,lrc_top,routed with fill cells and GDS (LF-19 RTL; scoreboard logic in its fence),-0.534,-2.964,+0.101,5,0,not kept: the run's folder was rebuilt by a later run
top_route_26,lrc_top,routed with fill cells and GDS (LF-19 RTL; fence of registers alone),+0.275,0.000,+0.090,690,0,498408
top_route_27,lrc_top,routed with fill cells and GDS (top_route_25 with the tree built without timing),-0.846,-22.017,+0.083,8,0,504189
top_route_28,lrc_top,routed with fill cells and GDS (top_route_25 with useful skew 0),-0.534,-2.964,+0.101,24,0,505441
top_route_29,lrc_top,routed with fill cells and GDS (top_route_25 with buffers and inverters named for the tree),+0.117,0.000,+0.058,5,0,499800
top_route_30,lrc_top,routed with fill cells and GDS (top_route_29 with three fence passes),+0.165,0.000,+0.100,4,0,511918
exp_mouth,lrc_slice,placed and globally routed (40% density under the outer keep-out mouths),not read,not read,not read,8,not routed,not reported: the run's logs give no area for its last stage
top_route_31,lrc_top,routed with fill cells and GDS (half-0 arrival mark),+0.038,0.000,+0.090,not read,0,not kept: the run's folder was rebuilt by a later run
rc_scale,lrc_top,routed with fill cells and GDS (flow timed on SPEF scaled by 1.12 and 0.88; figures on scaled wires),-0.970,-0.970,+0.095,not read,0,not kept: the run's folder was rebuilt by a later run
top_route_32,lrc_top,routed with fill cells and GDS (transitions held to 0.75 ns),+0.258,0.000,+0.097,4,0,not kept: the run's folder was rebuilt by a later run
top_route_33,lrc_top,routed with fill cells and GDS (scan enable tree repaired; slice outputs buffered),+0.257,0.000,+0.097,4,0,not kept: the run's folder was rebuilt by a later run
top_route_34,lrc_top,routed with fill cells and GDS (transitions held to 1 ns),+0.268,0.000,+0.105,3,0,not kept: the run's folder was rebuilt by a later run
top_route_35,lrc_top,routed with fill cells and GDS (divider at the clock root; tree builder on the three gate nets),not read,not read,not read,not read,not read,not kept: the run's folder was rebuilt by a later run
top_route_36,lrc_top,routed; stopped at fill insertion (four branches with head buffers),not read,not read,not read,not read,not read,not kept: the run's folder was rebuilt by a later run
top_route_37,lrc_top,routed with fill cells and GDS (antenna diodes read as slice-branch sinks),not read,not read,not read,not read,not read,not kept: the run's folder was rebuilt by a later run
top_route_38,lrc_top,routed with fill cells and GDS (branch drivers; phase and reset registers at the root),+0.257,0.000,+0.099,16,not read,not kept: the run's saved copy has no area report
top_route_39,lrc_top,routed with fill cells and GDS (blockage below the middle channel's mouth; rst_phy_n paths bounded),+0.150,0.000,+0.101,6,not read,not kept: the run's saved copy has no area report
top_route_40,lrc_top,routed with fill cells and GDS (core and cfg reset registers back north),+0.040,0.000,not read,3,not read,not kept: the run's saved copy has no area report
top_route_41,lrc_top,routed with fill cells and GDS (routed tree repair leaves the root registers out),+0.142,0.000,+0.103,3,0,509899
slice_route_17,lrc_slice,routed with fill cells and GDS (capture register loads at every clk_core edge; RV-3),+0.413,0.000,+0.102,4,0,242511
top_route_42,lrc_top,routed with fill cells and GDS (gearbox and retry payload enable flops; RV-3),+0.361,0.000,+0.084,4,0,504066
slice_trial_d62,lrc_slice,routed with fill cells and GDS (placement density 0.62; same as slice_route_18),+0.225,0.000,+0.053,1,0,240178
slice_trial_d58,lrc_slice,routed with fill cells and GDS (placement density 0.58),+0.315,0.000,+0.101,1,0,240071
top_trial_d64,lrc_top,routed with fill cells and GDS (placement density 0.64 on slice_route_17),+0.257,0.000,+0.091,1,0,500234
top_trial_d60,lrc_top,routed with fill cells and GDS (placement density 0.60 on slice_route_17),+0.314,0.000,+0.091,3,0,508173
slice_route_18,lrc_slice,routed with fill cells and GDS (placement density 0.62),+0.225,0.000,+0.053,1,0,not kept: the run's folder was rebuilt by a later run
top_route_43,lrc_top,routed with fill cells and GDS (placement density 0.64; slice scan_out slew 1.30 ns at sign-off),+0.481,0.000,+0.059,2,0,not kept: the run's folder was rebuilt by a later run
slice_route_19,lrc_slice,routed with fill cells and GDS (scan chains return to their south-edge outputs),+0.202,0.000,+0.098,2,0,241573
top_route_44,lrc_top,routed with fill cells and GDS (flat hold in shift -0.024 ns at axi_rready),+0.325,0.000,+0.105,4,0,not kept: the run's folder was rebuilt by a later run
top_route_45,lrc_top,routed with fill cells and GDS (input ports keep 0.1 ns of hold margin in shift),+0.326,0.000,+0.105,4,0,507217
slice_eco_1,lrc_slice,"ECO on slice_route_19, the release 1.4 log fix: routed with fill cells and GDS",+0.188,0.000,+0.095,1,0,247419
top_compact_d279,lrc_top,"south 189 um, north 280 um, fence 0.6 (compact trial)",+0.444,0.000,+0.055,35,0,501486
top_compact_d300,lrc_top,"south 189 um, north 302 um, fence 0.5 (compact trial)",+0.257,0.000,+0.070,55,0,504891
top_compact_d320,lrc_top,"south 189 um, north 321 um, fence 0.5 (compact trial)",+0.492,0.000,+0.053,6,0,504566
top_compact_e280,lrc_top,"south 204 um, north 280 um, fence 0.6 (compact trial)",+0.384,0.000,+0.062,533,0,504998
top_compact_e300,lrc_top,"south 204 um, north 302 um, fence 0.5 (compact trial)",+0.275,0.000,+0.060,2002,0,506187
top_compact_e320,lrc_top,"south 204 um, north 321 um, fence 0.5 (compact trial)",+0.341,0.000,+0.079,7,0,505782
top_compact_h2,lrc_top,"south 204 um, north 325 um, fence 0.5 (compact trial)",+0.467,0.000,+0.061,1067,0,503378
top_compact_h3,lrc_top,"south 204 um, north 318 um, fence 0.5 (compact trial)",+0.045,0.000,+0.093,2176,0,507557
top_compact_h4,lrc_top,"south 204 um, north 321 um, fence 0.55 (compact trial)",+0.547,0.000,+0.097,6846,0,513005
top_compact_i280,lrc_top,"north 280 um, ID queue fenced (compact trial)",+0.309,0.000,+0.106,1527,0,503222
top_compact_i300,lrc_top,"north 302 um, ID queue fenced (compact trial)",+0.351,0.000,+0.065,36,0,502493
top_compact_i317,lrc_top,"north 318 um, ID queue fenced (compact trial)",+0.412,0.000,+0.089,257,0,500205
top_compact_i325,lrc_top,"north 325 um, ID queue fenced (compact trial)",+0.248,0.000,-0.008,6,0,502690
top_compact_j40,lrc_top,release outline with fence 0.40 (compact trial),+0.522,0.000,+0.064,43,0,498953
top_compact_ga,lrc_top,release outline with each gearbox boxed under its slice (compact trial),+0.365,0.000,+0.082,86,0,506091
top_compact_gm,lrc_top,release outline with a 60 um channel mouth (compact trial),+0.466,0.000,+0.095,30,0,500705
top_compact_k10,lrc_top,release outline with a 10 um SRAM halo (compact trial),+0.457,0.000,+0.062,1671,0,500250
top_compact_1,lrc_top,compact outline of release 1.5: routed with fill cells and GDS,+0.390,0.000,+0.079,15,0,504144
slice_g240_1,lrc_slice,"routed with fill cells and GDS at 240 MHz (grade synthesis, wires as sign-off reads them)",+0.103,0.000,+0.066,1,0,248101
top_g240_1,lrc_top,routed with fill cells and GDS at 240 MHz on slice_g240_1's views,+0.166,0.000,+0.034,26,0,506600
top_g240_2,lrc_top,top_g240_1 with the north strip above the middle channel held to 50% density over 120 by 150 um (overflow trial),+0.056,0.000,+0.055,35,0,507337
top_g240_3,lrc_top,top_g240_1 at a placement density of 0.55 in place of 0.70 (overflow trial),+0.166,0.000,+0.058,59,0,507829
top_seq_fresh_1,lrc_top,"sequencer fix: the top laid out afresh at 216 MHz in the compact outline with the grade's flow settings and top_rule_1's pins (trial, working tree at 811b2cd with the first fix patch; row printed by runs_row.py before the layout was overwritten)",+0.040,0.000,+0.043,32,0,518672
top_seq_fresh_2,lrc_top,"sequencer fix: the top laid out afresh at 216 MHz in the compact outline with release 1.5's flow settings (trial, working tree at 811b2cd with the first fix patch)",+0.324,0.000,+0.077,25,0,508008
top_g240_4,lrc_top,"sequencer fix: the grade's top laid out afresh at 240 MHz on slice_g240_1's views (trial, working tree at 811b2cd with the first fix patch)",+0.128,0.000,+0.026,20,0,512276
