run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,cells
slice-synth-flat/hierarchy,5_place,-0.0914,-138.27,0.0268,,,8650,48775
slice-synth-flat/flat,5_place,-0.1360,-226.38,0.0269,,,7283,34746
slice-scan-enable/free,4_global_place,-1.0804,-2102.44,,,,,
slice-north-queue/before,5_place,-0.1406,-245.54,0.0268,,,7303,34854
slice-north-queue/after,5_place,0.0198,0.00,0.0268,,,7264,34859
slice-place,5_place,0.0239,0.00,0.0269,,,7381,35792
