run,stage,wns_ns,tns_ns,hold_ns,overflow_gcells,drc_markers,area_um2,cells,arbiter_slack_ns,loop_slack_signoff_ns,power_signoff_mw,change
01,synthesis,-1.819,-401.429,,,,563915,29850,,not measured,not measured,first synthesis of the full RTL at 12 columns; slack by ideal clocks and fan-out wires before repair
02,global placement,-0.545,-16.852,-0.349,,,610664,,,not measured,not measured,outline 2023.20 x 1349.46 um from run 01; 60 um pin channels
03,detailed placement,0.000,0.000,-0.336,2098,,603836,35634,1.526,not measured,not measured,as run 02
04,detailed placement,-0.542,-1.576,-0.251,1724,,605289,35801,2.282,not measured,not measured,79 um pin channels; Metal5 macro straps 2.5 um at 40 um
05,detailed placement,0.000,0.000,-0.251,1686,,601733,35388,2.103,not measured,not measured,setup repair after detailed placement
06,detailed placement,0.000,0.000,-0.202,1901,,601029,35107,1.681,not measured,not measured,read registers fixed under their A_DOUT pins
07,detailed placement,-0.848,-17.594,0.163,8183,,654512,39768,1.141,not measured,not measured,unit regions for packer framer RS encoder and control; rejected
08,detailed placement,-1.010,-2.225,-0.153,6635,,612912,36379,1.809,not measured,not measured,unit regions for packer framer and control; rejected
09,detailed placement,0.000,0.000,-0.405,1728,,696860,36368,1.412,not measured,not measured,as run 06 with the scan swap and stitching hooks set on the command line; eight chains of 760 and 761
10,global route,0.000,0.000,0.101,724,,,,not measured,not measured,not measured,scan hooks and the technology's track pitches in the flow; clock tree with the SRAM clocks tapped ahead; first global route: 1056 overflowing tracks at the channel mouths and the west die margin
11,global route,0.000,0.000,0.103,456,,,,not measured,not measured,not measured,placement at 30% in the inner 100 um of each pin channel
12,global route,0.000,0.000,0.100,327,,,,not measured,not measured,not measured,die margin beside the macro columns widened from 32 to 64 sites
13,global route,0.000,0.000,0.101,344,,,,not measured,not measured,not measured,pin channels of 24 rows; rejected
14,global route,0.000,0.000,0.100,184,,,,not measured,not measured,not measured,Metal1 opened to signals at global route
15,global route,0.000,0.000,0.101,14,,,,not measured,not measured,not measured,channel mouths thinned to 20% over 160 um; 23 overflowing tracks
16,global route,0.000,0.000,0.101,46,,,,not measured,not measured,not measured,channel mouths thinned over 200 um; rejected
17,global route,0.000,0.000,0.103,71,,,,not measured,not measured,not measured,thinned mouths extended 30 um into the central channel; rejected
18,global route,0.000,0.000,0.100,13,,,,not measured,not measured,not measured,global route without timing; no gain and not kept
19,final,0.000,0.000,0.081,14,0,731601,40162,0.274,-0.329,not measured,first route to GDS with run 15's settings; sign-off reads setup -0.329 at a bank address pin and three pins over slew
20,final,0.000,0.000,0.089,46,0,733575,40868,1.098,not measured,not measured,core for 56% from run 19's cells (1989.12 x 1326.78 um); setup margin 0.3 ns; slew and load margins 20%; each bank on a tree node of its own within 200 um; scan_in buffered
21,global route,0.000,0.000,0.100,142,,,,,not measured,not measured,channel mouths at 15% on run 20's outline; 155 overflowing tracks; rejected
22,clock tree,0.000,0.000,0.101,,,,,not measured,not measured,not measured,a buffer at each SRAM clock pin fed from a node within 400 um; banks only 0.26 to 0.30 ns ahead; rejected
23,final,0.000,0.000,0.051,5,0,731423,40851,0.744,not measured,not measured,macro halos two rows past each bank's top and bottom against NW.b1 at the bank corners; sign-off setup +0.294 and hold +0.063; one bank input at its slew limit and two drivers over 300 fF
24,clock tree,0.000,0.000,0.100,,,,,not measured,not measured,not measured,a buffer at each SRAM clock pin fed from a node up to 800 um away on run 23's tree; banks only 0.15 to 0.19 ns ahead; rejected
25,final,0.000,0.000,0.050,5,0,731775,40874,0.814,not measured,not measured,ECO on run 23's routed database: 21 bank inputs buffered and 226 nets routed again; sign-off setup +0.376 and hold +0.063; every layout and timing check passes
26,final,0.000,0.000,0.059,9,0,733952,40476,0.324,-0.153,not measured,same flow on the RTL with the packer's flush change; testbench passes; sign-off setup -0.153 at a bank address pin
27,final,0.000,0.000,0.058,9,0,733985,40476,1.164,not measured,not measured,ECO also repairs setup on the extracted wires with 0.8 ns of margin; sign-off setup +0.595 and hold +0.071; only the gate-level simulation fails
28,final,0.000,0.000,0.028,10,0,730766,40157,0.868,not measured,not measured,SRAM taps also at inverter nodes of the clock's own sense and two banks a node; banks 0.47 to 0.54 ns ahead; sign-off setup +0.438 and hold +0.041; SIGNOFF PASS
29,final,0.000,0.000,0.039,1,1553,730105,40926,1.212,not measured,not measured,the port registers of the three interfaces placed and fixed next to their pins in the floorplan; all within 130 um; sign-off DRC fails on Metal1 spacing where registers abut bank 7
30,final,0.000,0.000,0.067,1,0,734460,41233,0.840,0.281,not measured,port registers kept out of the row on either side of each bank; sign-off setup +0.281 and hold +0.092; SIGNOFF PASS
31,final,0.000,0.000,0.085,0,0,730971,40022,1.173,0.646,47.067,rail stacks to TopMetal1 of two cuts and the inner column halo across the channel mouths; global route ends with no overflow and no longer allows it; sign-off setup +0.646 and hold +0.078; SIGNOFF PASS
32,final,0.000,0.000,0.085,0,0,730971,40022,1.173,0.646,not measured,run 31 rebuilt from the current scripts on six threads; the same cells and clock nodes and the same layout check figures; sign-off (slack only) setup +0.646 and hold +0.078 as in run 31
33,final,0.000,0.000,0.094,1,0,733123,40484,not measured,0.270,47.162,each bank clocked through a tap buffer of its own beside its node; register spread 0.438 to 0.330 ns slow and 0.160 to 0.121 ns fast; SRAM leads 0.409 to 0.501 ns; sign-off setup +0.270 at bank 2 A_ADDR[0] and hold +0.091; SIGNOFF FAIL on record only
33e1,eco,0.000,0.000,0.101,not measured,0,not measured,40549,not measured,-0.318,not measured,first ECO on run 33: golden netlist with the base's scan and the router's netlist update; 74 cells added and 9 removed with none moved; the flag placed beside the framer and driving 17 pins; sign-off (slack and electrical only) setup -0.318 from the flag to bank 2 A_ADDR[0] and fanout 17 over 8
33e2,eco,0.000,0.000,0.094,not measured,0,not measured,40552,not measured,0.494,not measured,ECO on run 33 with new cells at the mean place of their connections and repair on the extracted wires with 0.8 ns in hand; 77 added and 9 removed; 37 resized and 11 moved; sign-off (slack and electrical only) setup +0.494 and hold +0.091
34,final,0.000,0.000,0.094,1,0,733478,40484,1.192,0.831,47.165,routed repair with 1.2 ns of setup in hand; 98 cells resized; sign-off setup +0.802 and hold +0.091; SIGNOFF PASS
35,eco,0.000,0.000,0.094,not measured,0,734133,40552,not measured,0.289,47.185,ECO on run 34 with repair at 0.8 ns; 77 added and 9 removed; 30 resized and 8 moved; 193 nets routed again; sign-off setup +0.289 at bank 6 A_ADDR[0] and hold +0.091; SIGNOFF PASS dsf_eco
36,eco,0.000,0.000,0.094,not measured,0,734302,40552,not measured,0.605,47.189,ECO on run 34 with repair at 1.2 ns as in the base flow; 77 added and 9 removed; 83 resized and 27 moved; 251 nets routed again; sign-off setup +0.605 and hold +0.091; SIGNOFF PASS dsf_eco
38,final,0.000,0.000,not measured,7,0,not measured,not measured,not measured,not measured,46.089,tree without buffer distance; gates of five registers among them and as leaves where within 26 fF; no kept placement buffers; bank ties shared and given back by repair; sign-off (slack; clocks; electrical; power) setup +0.621 and hold +0.046; scan_in[7] unbuffered
39,final,0.000,0.000,not measured,2,0,685014,36582,not measured,not measured,39.322,one clock gate for each enable (1184 gates of 67 enables to 67); SRAM taps within 400 um; scan port buffers kept; sign-off (slack; clocks; electrical; power) setup +0.508 and hold +0.096; utilisation 54.20% outside the check
40,final,0.000,0.000,-0.023,31,0,691885,37318,not measured,0.532,39.738,outline re-derived at 56% from run 39 (core 1957.44 x 1304.10 um); 31 gcell edges over adjusted capacity with free tracks; sign-off setup +0.532 and hold +0.052; utilisation 56.31%
40b,final,0.000,0.000,not measured,11,0,688822,37164,not measured,not measured,39.540,run 40 with the buffers of timing-driven placement kept; sign-off (slack; power) setup +0.098 and hold +0.094
40e,eco,0.000,0.000,-0.023,not measured,0,692616,37390,not measured,0.558,39.756,ECO on run 40; 77 added and 5 removed; 50 resized and 16 moved; frozen exceptions renewed; sign-off setup +0.558 and hold +0.052; SIGNOFF PASS dsf_eco
S1-S12,grt,not measured,not measured,not measured,1 to 141,not measured,not measured,not measured,not measured,not measured,not measured,trials of the channel mouths with the spares in place (runs 43 record): pin channel rows; mouth halo; mouth and channel density; first-route edges over the adjusted capacity
43,final,0.000,0.000,0.090,4,0,702969,38415,not measured,0.674,39.313,spares in the base (68 groups and 2 reserves; 1230 cells; 15618 um2); outline with the spares (core 1972.80 x 1315.44 um); 22-row pin channels; mouth halo 14.4 um and mouth density 10%; sign-off setup +0.674 and hold +0.087; skew 0.240; SIGNOFF PASS dsf
43e,eco,0.000,0.000,0.090,not measured,0,703690,38484,not measured,0.483,39.331,ECO on run 43 with the spares kept; flag hung by the netlist update on a branch net of the tree; skew 0.955; record check failed (cells disturbed 60 against 66)
44e,eco,0.000,0.000,0.090,not measured,0,703857,38484,not measured,0.606,39.340,ECO with the new flop on the nearest free-running leaf; 76 added; 7 removed; 62 resized; 30 moved; frozen exceptions renewed; sign-off setup +0.606 and hold +0.087; skew 0.240; SIGNOFF PASS dsf_eco
44m,metal,not measured,not measured,not measured,not measured,0,703857,38484,not measured,not measured,39.600,metal revision on run 44e: 10 spares; 30 nets changed; frozen base layers pass; electrical check failed on fanout 9 at in_flight[3] to [5] (the ECO's dead cone still loaded them)
45m,metal,not measured,not measured,not measured,not measured,0,703857,38484,not measured,0.604,39.601,metal revision on run 44e with the ECO's dead cone of the flag tied low; 10 spares; 30 nets changed; 2733 um of wire; no cell added or moved; sign-off setup +0.604 and hold +0.087; SIGNOFF PASS dsf_metal
46m,metal,not measured,not measured,not measured,not measured,0,703857,38484,not measured,0.609,39.601,metal revision on run 44e with the flag's five gate loads behind the second reserve buffer; 11 spares; 31 nets changed and 1 freed neighbour moved; 2837 um of wire; no cell added or moved; loop through the flag +1.082; sign-off setup +0.609 and hold +0.087; SIGNOFF PASS dsf_metal
50,final,0.000,0.000,0.089,1,0,709080,not measured,not measured,not measured,not measured,release 1.2 RTL and flow built at 6.25 ns; sign-off timing at 6.25 ns setup +0.192 (column_active[1] to bank 5 A_ADDR[2]); scan_out_buf_7 at 311.9 fF; SRAM tap fanout 9; banks 4 and 5 tapped below clock gates (final netlist unequal at A_CLK)
51,final,0.000,0.000,0.054,not measured,0,not measured,not measured,not measured,not measured,not measured,transition limit 0.75 ns; scan-out buffers at the ports; taps on nodes with room; setup +0.166 at 6.25 ns (u_packer.entry[0][17] to clockgate$_50); 25 clock-gate test inputs over 0.75 ns
51e,eco,0.000,0.000,0.054,not measured,0,not measured,not measured,not measured,not measured,not measured,ECO on run 51: 85 added; 9 removed; 50 resized; 22 moved; setup +0.057 at 6.25 ns
52,final,0.000,0.000,0.095,not measured,0,not measured,not measured,not measured,not measured,not measured,head beat's byte count and length comparison formed at the skid buffer's input; test ports' nets repaired; setup +0.183 at 6.25 ns (column_active[0] to bank 2 A_ADDR[3]); electrical checks pass
52e,eco,not measured,not measured,-1.108,not measured,0,not measured,not measured,not measured,not measured,not measured,ECO's synthesis left write_bank ungated and shifted clock-gate names by three: 846 added; with gate names matched by registers 145 added; ungated registers on the clock port's net (hold -1.108)
53,final,0.000,0.000,0.081,6,0,not measured,not measured,not measured,not measured,not measured,banks' column and row requests registered beside each bank; setup +0.121 at 6.25 ns (u_packer.remaining[1] to u_packer.acc[41]) and +1.371 at 7.5 ns; SRAM window 0.272 to 0.669
53e,eco,0.011,not measured,-0.018,not measured,0,not measured,not measured,not measured,not measured,not measured,split-off clock gate of parity_row[1]; as updated: 753 added and 5.98 ns of clock; largest shares first: 79 added; the gate on the base gate's clock net: setup +0.011 and hold -0.018 at 6.25 ns
53m,metal,-0.098,not measured,-0.018,not measured,0,not measured,not measured,not measured,-0.100,not measured,metal revision on run 53e: loop through the flag -0.100 at 6.25 ns through a chain of twelve buffers on bank 3's write-data select; STATUS tap a size-8 spare 94 um from the flag
54,final,0.000,0.000,0.087,15,0,not measured,not measured,not measured,not measured,not measured,buffer trees at placement: 38 nets; 3462 chain buffers out; 3307 tree buffers in; setup +0.193 at 6.25 ns
54e,eco,0.000,0.000,-0.021,not measured,0,not measured,not measured,not measured,0.162,not measured,ECO on run 54: 83 added; 7 removed; 3 resized; loop through the flag +0.162; hold -0.021 on a scan path from the split-off gate's registers; metal route left a loop on a spare tie net
55,final,-0.189,not measured,0.022,14,0,not measured,not measured,not measured,not measured,not measured,reserves moved beside the flag (1030 815 um); bank 4 tapped 0.21 ns after the register mean (no free node within 400 um); read path of bank 4 -0.189 at 6.25 ns
56,final,0.000,0.000,0.077,8,0,729057,40692,not measured,not measured,48.361,taps searched within 600 um among twenty nodes; setup +0.156 at 6.25 ns and +1.406 at 7.5 ns; 56.82% of the core; SIGNOFF PASS dsf and dsf_160 (power 40.302 and 48.361 mW)
56e,eco,0.000,0.000,0.078,not measured,0,729877,40772,not measured,0.175,48.395,ECO: 88 added; 8 removed; 16 resized; 7 moved; 10 scan inputs delayed; setup +0.085 at 6.25 ns and +1.335 at 7.5 ns; SIGNOFF PASS dsf_eco and dsf_eco_160
57,final,0.000,0.000,not measured,44,0,732520,40703,not measured,not measured,not measured,outline derived again from run 56's routed area (core 1987.68 x 1326.78 um; die 2780690 um2; 56.04%); global route 44 edges over at the west lower mouth; metal revision hold -0.030 at 6.25 ns; outline of release 1.2 kept
56m,metal,0.000,0.000,0.078,not measured,0,729877,40772,not measured,0.165,48.714,metal revision on run 56e: 11 spares (three size-8 buffers; the STATUS tap 28 um from the flag; reserves unused); 32 nets changed and 1 freed neighbour moved; 3195 um of wire; no cell added or moved; setup +0.084 at 6.25 ns and +1.334 at 7.5 ns; flag to STATUS bit 4 +4.121; SIGNOFF PASS dsf_metal and dsf_metal_160 (40.597 and 48.714 mW)
58,release,0.000,0.000,0.077,8,0,729057,40692,not measured,0.165,48.361,make signoff from a clean checkout of 572972f with an empty environment: SIGNOFF PASS dsf and dsf_160 (30 passed); dsf_eco; dsf_eco_160; dsf_metal and dsf_metal_160 (31 passed); own checks pass; layouts identical to runs 56; 56e and 56m; 2256 s
60,final,not measured,not measured,not measured,not measured,0,741086,not measured,not measured,not measured,not measured,347-row core (die 2724594 um2); bank ties shared but given back by the placement repair (1456); trees in full groups of buf_4 held after the repair; 57.56%
61,final,not measured,not measured,not measured,19,0,732406,40281,not measured,not measured,not measured,tie nets held before the repair (1680 bank ties to 224); trees from buf_1 held after the repair; 150 slew and 145 fanout buffers in the reset tree (24 deep); 918 hold buffers; 57.22%
62,final,not measured,not measured,not measured,not measured,0,720045,39060,not measured,not measured,not measured,run 61 with the repair's area setting (slack beyond the target given back); 56.74%
62r,eco,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,power recovery of the routed repair on run 61 with 1.2 ns in hand: design area 1477850 um2 before and after
63,final,not measured,not measured,not measured,not measured,0,730127,39546,not measured,not measured,not measured,pin channels of 24 rows: spare grid moved (1266 spares); dropped
64,final,not measured,not measured,not measured,23,0,719299,38823,not measured,not measured,not measured,trees held from the build and sized by their own loop; tie groups within 70 um; mouth zone 240 um; seven threads; 56.72%
65,grt,not measured,not measured,not measured,53,not measured,not measured,not measured,not measured,not measured,not measured,run 64 with the mouth zone of 160 um: 53 edges over after the first route and 14 after the repairs; 65h with a halo of 21.6 um: 67 and 35
66,final,0.000,0.000,0.066,25,0,721937,39470,not measured,not measured,not measured,six threads; setup +0.274 at 6.25 ns; slew 0.759 ns at two scan_en tree pins (held at placement only); ECO 66e put the flag's reset on a full reset leaf (fanout 9)
67,final,not measured,not measured,not measured,25,0,721937,39470,not measured,not measured,not measured,trees sized again on the routed wires; a new load on a full tree leaf shares a new buffer; empty size-down list (trial)
69,final,0.000,0.000,0.064,25,0,715064,39379,not measured,not measured,not measured,2381 cells listed from runs 67/67e/67m; 1641 sized down (6144 um2); slew 0.777 ns at _26066_/B1 behind a buffer sized at 0.6 ns; 56.55%
70,final,not measured,not measured,not measured,12,0,716537,38638,not measured,not measured,not measured,a percent of period priced at 0.6% of area (half the default); empty size-down list (trial); 56.61%
71,final,0.000,0.000,0.077,12,0,712143,38638,not measured,not measured,not measured,2323 cells listed from runs 70/70e/70m; 1001 sized down within 0.5 ns of slew (4394 um2); setup +0.129 at 6.25 ns; 56.44%; global route 12 edges first and 2 after the repairs
71e,eco,0.000,0.000,0.077,not measured,0,712834,38709,not measured,not measured,not measured,ECO with the clock network frozen: 82 added (4 hold multiplexers; 2 buffers at full tree leaves); 11 removed; 20 resized; 4 moved; setup +0.165 at 6.25 ns; skew 0.206 ns as the base's
72,final,not measured,not measured,not measured,12,0,712388,38493,not measured,not measured,not measured,timing-repair buffer chains taken out where slack allowed (145 of 880) and a second routed repair; no gain; dropped
73,release,0.000,0.000,0.077,12,0,712143,38638,not measured,0.245,48.066,make signoff from a clean checkout of 2607f08 with an empty environment: SIGNOFF PASS dsf and dsf_160 (30 passed); dsf_eco; dsf_eco_160; dsf_metal and dsf_metal_160 (31 passed); utilisation check fails at 56.44% and 56.47% (listed); other own checks pass; layouts identical to runs 71; 71e and 71m; 1875 s
80,final,not measured,not measured,not measured,3,0,712384,38332,not measured,not measured,not measured,outline of 348 rows by 4111 sites (die 2738082 um2); port registers' ties among them; every tie net within 100 um (longest 95.9); empty size-down list (trial); 56.16%
81,final,not measured,not measured,not measured,3,0,707841,38332,not measured,not measured,not measured,2320 cells listed from runs 80/80e/80m; 55.99%; sign-off electrical FAIL: 18 pins over 0.75 ns (a tree root on a NAND2 at 0.921; test_mode at clock-gate test pins 0.909; the flow read 0.548 with tiny via resistance)
82,final,not measured,not measured,not measured,3,0,712671,38345,not measured,not measured,not measured,technology LEF cut resistance in the routed repair and ECO; 14 root buffers on the routed wires (82a: 37 at placement before its repair; 56.30%; 82b: 7 after it; global route 6 and 3); empty list (trial)
83,final,not measured,not measured,not measured,3,0,708322,38345,not measured,not measured,not measured,2320 cells listed from runs 82/82e/82m; 56.01%; sign-off electrical FAIL at one net of an inverter sized to inv_1 (0.795 ns after its route grew from 0.06 to 0.107 pF)
84,final,0.000,0.000,0.082,3,0,708331,38345,not measured,not measured,47.790,cells sized down checked after the detailed route (2 put back); SIGNOFF PASS dsf and dsf_160; port check FAIL (write channel 156.7 um); skew 0.284 ns; metal at 6.25 ns -0.060
85,floorplan,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,port registers' tie placements on the floorplan alone: shared within 90 um 151.8 um worst; one row tie a row at the edge 148.8 um (146.9 without ties); kept
86,final,not measured,not measured,not measured,3,0,720217,38981,not measured,not measured,not measured,row ties among the port registers; tie repair aimed at 95 um; global route 3 first and 6 after the repairs beyond the west lower mouth's halo; empty list (trial)
87,final,not measured,not measured,not measured,0,0,716378,38432,not measured,not measured,not measured,28.8 um beyond each mouth halo at 30%: global route 0 and 0; tree buffers under 1.2 ns of slack upsized (metal loop -0.111 without); empty list (trial); 56.32%
88,final,0.000,0.000,0.081,0,0,711502,38432,not measured,not measured,47.759,2643 cells listed from runs 87/87e/87m; 1277 sized down (4890 um2); 56.13%; setup +0.184 at 6.25 ns; skew 0.185 ns; SIGNOFF PASS dsf and dsf_160
88e,eco,0.000,0.000,0.081,not measured,0,712083,38499,not measured,0.254,47.771,ECO on run 88: 79 added; 12 removed; 1 resized; 1 moved; no clock-network cell; 56.15%; skew 0.184 ns; SIGNOFF PASS but the record figures of release 1.4
88m,metal,0.000,0.000,0.081,not measured,0,712083,38499,not measured,0.056,48.087,metal revision on run 88e: 11 spares; 33 nets; 2021 um; the old flag cone's inputs kept on their nets or on the nearest tie (first map: ties 252 um); SIGNOFF PASS dsf_metal and dsf_metal_160
89,release,0.000,0.000,0.081,0,0,711502,38432,not measured,0.056,47.759,make signoff from a clean checkout of f46ad6a with an empty environment: SIGNOFF PASS dsf and dsf_160 (30 passed); dsf_eco; dsf_eco_160; dsf_metal and dsf_metal_160 (31 passed); every own check passes; exit 0; final DEFs identical to runs 88; 88e and 88m; 1694 s; make handoff 19 s
90,drc,not measured,not measured,not measured,not measured,0,not measured,not measured,not measured,not measured,not measured,DRC with the kit's extra rules on run 89's three GDS files (signoff/dsf_extra_drc.toml): PASS; 0 markers in each; 961 to 967 s side by side
91,final,0.000,0.000,0.078,3,0,724777,39448,2.081,1.728,not measured,derivative dsf_deep at 7.5 ns: first trial on 398 x 4701 sites with the base's floorplan rules; GRT 5 first and 3 after repairs (west lower mouth); 56.72% so the outline goes to 400 rows; port registers 154.3 um (fail; read at run 96); setup +0.395 ns
92,final,0.000,0.000,0.093,1,0,730416,40076,1.600,1.273,not measured,derivative: 400 x 4725 sites from run 91's area; spares at run 91's places; GRT 0 first and 2/1/1 after repairs (east inner corner of the lower channel; west lower mouth); 56.32%; SRAM window 0.248 to 1.679 ns; port registers 154.7 um (fail)
93,final,0.000,0.000,0.092,1,0,728360,39703,1.681,1.374,not measured,derivative: SRAM taps aimed at 0.95 ns; reached 0.515 to 0.811 ns; setup +0.539 ns; 56.26%; GRT 1 first and 1 after repairs; lead back to 0.5 ns
94,global route,not measured,not measured,not measured,2,not measured,not measured,not measured,not measured,not measured,not measured,derivative: gap of three rows between the pairs; GRT 3 first and 2/2/2 after repairs at the west lower mouth
95,global route,not measured,not measured,not measured,22,not measured,not measured,not measured,not measured,not measured,not measured,derivative: 24-row channels and a three-row gap; bottom banks' top edge on a gcell boundary; GRT 47 first and 33/37/22 after repairs
96,final,0.000,0.000,0.102,0,0,724005,39360,2.475,1.827,not measured,derivative: 23-row channels and a three-row gap; GRT 0 first and 0 after every repair; 56.13%; setup +0.217 ns (packer); port registers 154.7 um (fail: pins grouped at the span's top)
97,final,0.000,0.000,0.080,0,0,724076,39459,2.436,1.061,not measured,derivative: stream and write-channel pins spread over the span; port registers 78.7 um; ties 93.5 um; skew 0.217 ns; 56.13%; setup +0.478 ns; GRT 0 first and 0 after repairs
98,final,0.000,0.000,0.080,0,0,724076,39459,2.436,1.061,not measured,derivative: run 97's source with comments changed; final DEF line for line run 97's; SRAM window 0.284 to 1.775 ns with leads 0.468 to 0.610 ns; largest A_DOUT load 0.00695 pF (bank 2 A_DOUT[57]); base rebuilt line for line
99,release,0.000,0.000,0.081,0,0,711502,38432,not measured,not measured,39.801,make signoff from a clean checkout of 2b61b9b with an empty environment: final DEFs identical to runs 88; 88e; 88m and 98; base netlists identical to release 1.5's; dsf and dsf_160 failed only the record check (bench_held_sets not recorded); stopped during the ECO's sign-off
100,drc,not measured,not measured,not measured,not measured,0,not measured,not measured,not measured,not measured,not measured,derivative: DRC with the kit's extra rules on run 98's GDS (signoff/dsf_deep_extra_drc.toml): PASS; 862 rules; 0 markers; 1018 s
101,release,0.000,0.000,0.080,0,0,724076,39459,not measured,1.061,42.575,make signoff from a clean checkout of c5901ca with an empty environment: SIGNOFF PASS dsf and dsf_160 (30 passed); dsf_eco; dsf_eco_160; dsf_metal and dsf_metal_160 (31 passed); dsf_deep (30 passed); every own check passes; exit 0; final DEFs identical to runs 88; 88e; 88m and 98; 2172 s; make handoff 28 s
102,eco,0.000,0.000,0.080,0,0,724724,39534,0.834,1.059,42.578,derivative ECO on run 98: 85 added; 10 removed; 0 resized; 0 moved; no clock-network cell; no spare used; flag in chain 3 on clknet_leaf_49; flag output 243.2 um; 56.15%; skew 0.217 ns; arbiter_slack_ns is the loop through the flag (runs/flag_paths.tcl); SIGNOFF PASS with --record
103,release,0.000,0.000,0.080,0,0,724724,39534,not measured,1.059,42.578,make signoff from a clean checkout of 4fc8b87 with an empty environment: SIGNOFF PASS dsf and dsf_160 (30 passed); dsf_eco; dsf_eco_160; dsf_metal and dsf_metal_160 (31 passed); dsf_deep (30 passed); dsf_deep_eco (31 passed); every own check passes; exit 0; final DEFs and netlists identical to release 1.6's (c5901ca); 3514 s; make handoff 49 s
104,drc,not measured,not measured,not measured,not measured,0,not measured,not measured,not measured,not measured,not measured,derivative ECO: DRC with the kit's extra rules on run 103's GDS (signoff/dsf_deep_eco_extra_drc.toml): PASS; 0 markers; 1392 s
105,release,0.000,0.000,0.080,0,0,724724,39534,not measured,not measured,42.578,make signoff from a clean checkout of 1463e5e (release 1.7) with an empty environment as the reference build of release 1.8: SIGNOFF PASS for all eight configurations; every own check passes; exit 0; figures of dsf_deep_eco as run 103; 2662 s
106,release,0.000,0.000,0.080,0,0,724724,39534,not measured,not measured,42.578,make signoff from a clean checkout of 3e3f172 (release 1.8) with an empty environment: SIGNOFF PASS for all eight configurations; every own check passes; exit 0; five final DEFs and synthesized netlists identical to run 105; mutant verdicts as run 105; 2606 s; make handoff 26 s
107,rebuild,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,make of the five final layouts from a clean clone of ad5761f (clock-tree message corrected): final DEFs and synthesized netlists identical to run 105; GDS equal with time stamps masked (runs/gds_compare.py); corner SPEFs equal to the sign-off's but for the date line; floorplan measurements on release 1.8's layouts
108,signoff,0.000,0.000,0.080,0,0,724724,39534,not measured,not measured,42.578,make signoff with the hand-off views on release 1.8's layouts: SIGNOFF PASS for all eight configurations; every own check passes; flat correlation 32 comparisons at 0.000 ns; model correlation 16 comparisons within 5.7 ps; exit 0; figures of dsf_deep_eco as run 103; 2823 s
109,release,0.000,0.000,0.080,0,0,724724,39534,not measured,not measured,42.578,make signoff from a clean checkout of a2953cd (release 1.9) with an empty environment: SIGNOFF PASS for all eight configurations; every own check passes including the hand-off checks (32 flat comparisons at 0.000 ns; 16 model comparisons within 5.7 ps; negative controls fail); exit 0; five final DEFs and synthesized netlists identical to run 105; GDS equal with time stamps masked; 3343 s; make handoff 3 s
110,global route,not measured,not measured,not measured,43,not measured,not measured,not measured,not measured,not measured,not measured,wch_data repair; exact 3:2 die with 55 sites and 42 tracks; base 43 edges over at the west lower mouth after repairs; derivative 1
111,global route,not measured,not measured,not measured,21,not measured,not measured,not measured,not measured,not measured,not measured,47 sites and 36 tracks; base 21 edges at the west lower mouth; derivative 1
112,global route,not measured,not measured,not measured,0,not measured,not measured,not measured,not measured,not measured,not measured,release 1.9 rebuilt to the global route
113,global route,not measured,not measured,not measured,11,not measured,not measured,not measured,not measured,not measured,not measured,release 1.9 with the wch_data repair alone; 11 edges at the west lower mouth
114,global route,not measured,not measured,not measured,21,not measured,not measured,not measured,not measured,not measured,not measured,run 111 with 24 channel rows (21 edges) and with 23 (41)
115,global route,not measured,not measured,not measured,20,not measured,not measured,not measured,not measured,not measured,not measured,run 111 with the TopMetal1 straps 10 um further west; the overflow followed the strap
116,global route,not measured,not measured,not measured,3,not measured,not measured,not measured,not measured,not measured,not measured,run 111 without rail vias within 120 um of each mouth; derivative 0
117,final,not measured,not measured,not measured,5,not measured,not measured,not measured,not measured,not measured,not measured,first build of the release RTL; derivative 42 edges; final report failed the supply connectivity check on floating pads
118,global route,not measured,not measured,not measured,0,not measured,not measured,not measured,not measured,not measured,not measured,rail vias and pads out of the mouth zones; base trial with an empty size-down list (118; 118e; 118m); derivative 18 edges in the west margin
119,final,not measured,not measured,0.088,1,not measured,727415,39769,not measured,not measured,not measured,derivative with 55 sites and 42 tracks; 399 rows; setup +0.555 ns; ECO revision 119e with 8 frozen exceptions
120,final,not measured,not measured,not measured,0,not measured,724780,39618,not measured,not measured,not measured,base with the new size-down list (120; 120e; 120m)
121,signoff,not measured,not measured,0.076,0,not measured,724780,39618,not measured,not measured,40.651,make signoff on runs 119 and 120: base 28 passed at each grade; failed electrical (0.79 ns at five SCE and buffer pins) and record; stopped after the base
122,final,0.000,0.000,0.076,0,not measured,724780,39618,not measured,not measured,not measured,routed repair sizes up slow drivers (one inverter); base setup +1.263 and +0.013 ns; ECO and metal +0.040 ns at 6.25 ns; slack and electrical pass on all five layouts
123,release,not measured,not measured,not measured,not measured,not measured,724780,39618,not measured,not measured,not measured,make signoff SIGNOFF_FLAGS=--record from a clean checkout of c2c47c5: layouts identical to runs 119 and 122; sign-off runs refused the record in a release run; utilisation and ties missed; 1193 s
124,final,not measured,not measured,not measured,0,0,723390,39151,not measured,not measured,not measured,base on 350 rows by 4126 sites with 27 tracks below and 38 above; tie repair aims at 85 um; empty size-down list (124; 124e; 124m); utilisation 56.06%; longest tie 96.3 um; global route 2 edges first and 0 after the repairs
125,final,not measured,not measured,not measured,not measured,not measured,736939,not measured,not measured,not measured,not measured,derivative trial on 400 rows (45 tracks below and 39 above) with an empty size-down list (125; 125e); 56.51%; 287 hold buffers after the tree
126,final,not measured,not measured,not measured,not measured,not measured,729155,not measured,not measured,not measured,not measured,derivative with a size-down list at 1.5 ns from trial 125 (first try stale; list now taken where the step acts); 56.28% and ECO 56.31%
127,final,not measured,not measured,not measured,not measured,not measured,728826,not measured,not measured,not measured,not measured,derivative list at 1.2 ns; 56.27% and ECO 56.30%
128,final,not measured,not measured,not measured,not measured,not measured,728794,not measured,not measured,not measured,not measured,derivative list at 1.0 ns; 56.27% and ECO 56.30% (29 um2 over the band)
129,final,not measured,not measured,0.076,3,1,726596,40187,not measured,not measured,43.870,derivative on 4726 sites: trial with an empty list (735340 um2) then the list from it at 1.0 ns; 56.19% and ECO 56.22%; sign-off DRC one Metal2 notch at bank 2 A_BIST_DIN[63]
130,signoff,not measured,not measured,0.076,3,1,726596,40187,not measured,not measured,43.870,net434 routed again on the filled layout: the same notch
131,final,0.000,0.000,0.076,3,0,726596,40187,not measured,0.941,43.870,derivative with a 45 x 20 nm Metal2 patch on net434 (131; 131e); DRC clean
132,signoff,0.000,0.000,0.076,0,0,723390,39151,not measured,1.539,39.834,each configuration signed off in full with --record on runs 124 and 131: SIGNOFF PASS in all eight; base +1.549 and +0.299 ns; derivative +0.214 ns
133,release,0.000,0.000,0.076,0,0,723390,39151,not measured,1.539,39.834,make signoff from a clean checkout of 7d6274b with an empty environment: SIGNOFF PASS for all eight configurations; layouts identical to runs 124 and 131; flat hand-off correlation missed in 4 of 32 comparisons (derivative scan_in[0] and scan_in[5] 5.2 to 5.5 ps); model correlation passes; exit 1; 6860 s
134,signoff,not measured,not measured,not measured,not measured,0,723390,39151,not measured,not measured,not measured,extra DRC rules on run 124's base GDS: passed (7647 s on one core); not run on the other layouts
135,release,0.000,0.000,0.076,0,0,723390,39151,not measured,1.539,39.834,make signoff from a clean checkout of 7041685 with an empty environment: hand-off netlist with its antenna diodes; SIGNOFF PASS for all eight configurations with every recorded figure equal; flat hand-off correlation 32 of 32 at 0.000 ns; model correlation 16 of 16; exit 0; 7700 s
