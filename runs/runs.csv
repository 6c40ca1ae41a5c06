run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,grt_over_adjusted_capacity,drc_markers,cell_area_um2,placed_cells,note
lane-r1,sign-off (stopped in drc),0.646,0,0.067,11 tracks on 10 edges,0,271311,15728,structure failed on scan_out drivers; bench not yet passing
lane-r2,sign-off,0.256,0,0.041,472 tracks on 326 edges,0,269818,15684,TopMetal1 straps at 39 um; drop 0.039%
lane-p78,sign-off power ir slack only,0.595,0,0.073,5 tracks on 5 edges,,270736,15785,straps at 78 um; drop 0.090%
lane-r3,sign-off (recorded),0.595,0,0.073,5 tracks on 5 edges,0,270736,15785,failed only coverage and mutants
lane-r4,sign-off,0.595,0,0.073,5 tracks on 5 edges,0,270736,15785,lane-r3's layout on the hand-off GDS; SIGNOFF OPEN with coverage and mutants pending
