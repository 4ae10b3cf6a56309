run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01-first-placement,681c716 with uncommitted RTL,place,-3.26,-369.36,0.27,,0,482393,53422
02-placement-4fdfd14,4fdfd14,place,-3.09,-259.26,0.28,368,0,513884,53815
03-slew-limit,4fdfd14,place,-2.64,-118.65,0.31,0,0,434534,46936
04-placement-333494e,333494e,place,-1.38,-42.72,0.33,1037,0,450929,48041
05-placement-787ecad,787ecad,place,-3.26,-75.50,0.41,,0,,
06-placement-273296a,273296a,place,+1.05,0.00,,5053,,,44317
07-first-pass-7bb6c8f,7bb6c8f,signoff,-1.41,-412.0,-1.21,0,0,,44317
08-signoff-904748c,904748c,signoff,-0.07,-0.08,-0.78,0,0,436623,44375
09-make-signoff-220aaea,220aaea,signoff,-0.07,-0.08,-0.78,0,0,436623,44375
10-eco-904748c,904748c,eco route,-0.05,,0.02,1316,3425,,
11-clock-trunk-19c006c,19c006c,route,-1.61,-7.59,,0,0,,
12-clock-balance-4b08f9c,4b08f9c,signoff,-0.46,-2.20,-0.12,0,0,426909,44375
13-clock-trials,4b08f9c with changed clock scripts,cts,,,,,,,
14-make-signoff-917fa7e,917fa7e,signoff,-0.41,-3.02,0.02,0,0,433722,44375
15-make-signoff-2d3d5be,2d3d5be,signoff,-0.21,-0.88,0.02,0,0,431855,44375
16-repair-trials,2d3d5be with trial scripts,grt and eco,,,,,,,
17-make-signoff-ca395e4,ca395e4,signoff,-0.41,-1.56,-0.06,0,0,432600,44375
18-eco-98baa41,98baa41 on run 17's flow stages,eco and signoff,0.05,0.00,0.02,0,0,433670,44375
19-eco-route-trials,53c0bd4 to a9237b7 on run 18's ECO input,eco route,,,,,0,,
20-make-signoff-a9237b7,a9237b7,signoff,-0.06,-0.06,0.02,0,0,433135,44375
21-eco-margin-trial,a9237b7 with a setup margin of 0.3 ns (not committed),eco and slack,-0.09,-0.09,,0,0,,
22-eco-register-moves,fc849d6 on run 20's flow layout,eco and slack,0.12,0.00,0.02,0,0,,
23-make-signoff-fc849d6,fc849d6 (stopped in the flow),flow,,,,,,,
24-make-signoff-a3ce44e,a3ce44e,signoff,0.12,0.00,0.02,0,0,433184,44375
25-clock-balance-trials,uncommitted ECO balance versions on run 24's flow layout,eco and slack,-0.34,,,0,0,,
26-eco-balance-trial,aebfadd on run 24's flow layout,eco and slack,0.12,0.00,0.02,0,0,,
27-make-signoff-34ac03d,afbd65a moved to aebfadd and 34ac03d,signoff,0.12,0.00,0.02,0,0,433535,44375
28-control-clock-trials,ebc7028 to cd72da5 and de9028b,grt (stopped),,,,215,,,
29-reorder-change-global-route,4338174 (reorder change),grt (stopped),,,,243,,,
30-control-gate-signoff,1b54848 (reusing its first start's stages to the tree),signoff,-0.03,-0.05,0.02,62,13,443010,43762
31-riser-route-and-control-buffers,5531847 (run 31a; stages to placement from run 30),signoff,0.10,0.00,0.02,7,0,435600,43762
31-riser-route-and-control-buffers,59a1734 (run 31b; stopped after its route),route (stopped),,,,0,,,
32-west-trunk-route,c1f6d4f (run 32a; stages to the tree from run 31a; stopped after its global route),global route (stopped),,,,0,,,
32-west-trunk-route,3fa6972 in its clone (run 32b; 4c385e8 on the main line; stages to placement from run 31a),signoff,0.12,0.00,0.02,0,0,433464,43762
33-make-signoff-5b502a7,5b502a7 (clean checkout; release 1.4),signoff,0.12,0.00,0.02,0,0,433464,43762
34-spare-and-eco-route-trials,b21817b working versions on run 33's build (trials; no flow run),place and ECO route (trials),0.14,0.00,0.02,,0,,
35-make-signoff-9589422,9589422 (clean checkout; views of release 1.4),signoff (rebuilt failed),0.11,0.00,0.02,0,0,458886,43762
36-make-signoff-a620a24,a620a24 (clean checkout; release 1.5),signoff,0.11,0.00,0.02,0,0,458886,43762
37-mended-rtl-eco-stop-9b4c421,9b4c421 (clean checkout),ECO (stopped: DPL-0033 in legalization),0.13,0.00,0.32,0,,,
38-make-signoff-5dd0f39,5dd0f39 (clean checkout; sign-off command again by hand at 33562ff),signoff (own clock check failed: insertion 3.504 ns),0.02,0.00,0.02,0,0,458041,44774
39-make-signoff-7f04a24,7f04a24 (clean checkout; sign-off command again by hand at 17744b9 with its views),signoff (every project step passed; SIGNOFF PASS by hand at 17744b9; the in-run sign-off step failed on the committed views of run 38 alone),0.18,0.00,0.02,0,0,457621,44774
