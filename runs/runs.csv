run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_note
slice-synth,slice,1_synth,,,,,,330900,"ENGINES=12: 23709 cells, 22080 without ABC buffers"
slice-place-1,slice,3_place,0.439,0.000,-0.285,0,,398284,"52.0% starting, 54.8% placed; one tie cell per tied SRAM pin"
check-floorplan-bad,slice,3_place,,,,,,,"deliberately broken copy: 4 of 343 checks fail as intended"
slice-place-2,slice,3_place,0.946,0.000,-0.292,0,,397918,"SRAM tie cells shared; 52.0% starting, 54.9% placed"
top-synth-1,top,1_synth,,,,,,288500,"17350 cells, 16130 without ABC buffers"
top-pdn-1,top,2_floorplan,,,,,,,"grid check fails: Metal1 rails cut off in the slice channels"
top-place-1,top,3_place,-0.027,-0.255,-0.558,206678,,455647,"3851 tie cells, slice pins obstructed, main channel 120.96 um"
top-place-2,top,3_place,0.056,0.000,-0.555,135571,,427326,"shared ties, notched slice LEF, main channel 109.62 um, 50.2% starting"
top-channel-35,top,3_place,0.093,0.000,-0.375,33114,,420389,"experiment: 35% starting, main channel 170.10 um"
top-channel-28,top,3_place,0.114,0.000,-0.569,5863,,422414,"experiment: 28% starting, main channel 215.46 um"
ci-slice-1,slice,3_3_place_gp,,,,,,,"CI target: grid check fails on unlegalized cells, now -floorplanning"
ci-slice-2,slice,3_3_place_gp,0.898,0.000,-0.340,,,397847,"CI target in 2 min at 8 threads; halo check on cells fails, now on rows"
