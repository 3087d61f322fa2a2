run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,cells
slice-synth-flat/hierarchy,5_place,-0.0914,-138.27,0.0268,,,8650,48775
slice-synth-flat/flat,5_place,-0.1360,-226.38,0.0269,,,7283,34746
slice-scan-enable/free,4_global_place,-1.0804,-2102.44,,,,,
slice-north-queue/before,5_place,-0.1406,-245.54,0.0268,,,7303,34854
slice-north-queue/after,5_place,0.0198,0.00,0.0268,,,7264,34859
slice-place,5_place,0.0239,0.00,0.0269,,,7381,35792
engine-place-1,5_place,-0.4456,-1702.16,0.0301,,,8189,61495
engine-place-1/repair,5_place,-0.3395,-949.53,,,,8201,61800
engine-place-2,5_place,-0.0749,-1.08,0.0349,,,7774,55492
engine-place-3,5_place,-0.0563,-0.53,0.0382,,,7805,56005
engine-place-3/full-repair,5_place,-0.0563,-0.53,0.0382,,,7806,56005
engine-place-3/spine-55,5_place,-0.0460,-0.26,0.0326,,,7749,55452
engine-place-3/spine-60,5_place,-0.0218,-0.37,0.0342,,,7753,55472
engine-place-4,5_place,-0.0243,-0.17,0.0335,,,7732,55757
engine-place-5,5_place,-0.0310,-0.28,0.0355,,,7744,55818
slice-pass-lane,5_place,0.0045,0.00,0.0268,,,,37512
engine-place-6,5_place,-0.1064,-163.36,0.0316,,,,57501
engine-place-7,5_place,-0.0093,-0.03,0.0192,,,7860,55872
engine-place-8,5_place,-0.0035,,0.0197,,,,55788
engine-cts-1,6_cts,-0.0643,-0.16,0.0050,,,,60379
slice-route-1/cts,6_cts,-0.0402,-5.44,0.0059,,,7877,39923
slice-route-1/global-route,6_global_route,-0.0488,-7.90,0.0056,0,,7882,39991
slice-route-1/final,6_final,-0.0415,-5.66,0.0014,0,0,7882,39991
slice-route-2/cts,6_cts,-0.0403,-5.11,0.0059,,,7877,39918
slice-route-2/global-route,6_global_route,-0.0486,-8.19,0.0051,0,,7970,41174
slice-route-2/route,6_route,-0.0399,-5.82,0.0016,0,0,7969,41174
slice-route-2/eco,6_final,-0.0399,-5.82,0.0059,0,0,7971,41203
engine-route-1,6_final,-0.1004,-23.21,-0.0069,0,0,,60473
slice-route-3/signoff,6_final,-0.0400,-5.84,0.0058,0,0,7971,41207
slice-route-4/global-route,6_global_route,-0.0092,-0.0416,0.0151,0,,,44264
slice-route-4/eco,6_final,-0.0102,,0.0248,0,107,,
slice-route-5/global-route,6_global_route,-0.0094,-0.0938,0.0083,0,,8352,44787
slice-route-5/signoff,6_final,-0.0014,-0.0025,0.0064,0,0,8352,44790
engine-route-2/global-route,6_global_route,-0.0353,-0.7836,0.0031,0,,68623,
engine-route-2/signoff,6_final,-0.0975,,-0.0010,0,0,68623,60646
slice-route-6/global-route,6_global_route,-0.0005,-0.0007,0.0075,,,8292,44044
slice-route-6/signoff,6_final,-0.0151,-0.0622,0.0061,,0,8293,44054
engine-route-3/global-route,6_global_route,-0.0708,-0.9659,0.0032,0,,,
engine-route-3/signoff,6_final,-0.0471,-1.733,,0,,,
unit-cells/slice,5_place,0.0053,0.00,0.0118,,,,39751
unit-cells/engine,5_place,0.0011,0.00,0.0151,,,,55209
slice-route-7/global-route,6_global_route,-0.0183,-0.3069,0.0089,,,,44045
slice-route-7/signoff,6_final,-0.0058,-0.0105,0.0061,,0,,44050
engine-route-4/global-route,6_global_route,-0.0588,-0.6047,0.0032,0,,,
engine-route-4/eco-whole-bridge,6_final,-0.0292,-3.3797,0.0086,,0,,
engine-route-4/eco-local-bridge,6_final,-0.0171,-0.2186,0.0093,,0,,
engine-route-4/signoff,6_final,-0.0171,-0.2235,,0,0,,
slice-route-8/eco-round-1,6_eco,0.00726,0.0,0.00615,,0,,44050
slice-route-8/signoff,6_final,0.01043,0.0,0.006151,,0,,44050
engine-route-5/global-route,6_global_route,-0.0389,,0.0041,,,,
engine-route-5/signoff,6_final,0.004193,0.0,0.008494,,0,,62167
engine-route-6/signoff,6_final,0.004515,0.0,0.009001,,0,,62167
engine-route-7/signoff,6_final,0.000287,0.0,0.009166,,0,,64223
engine-route-8/signoff,6_final,0.000287,0.0,0.009166,,0,,64223
release-1/rs_slice-signoff,6_final,0.01043,0.0,0.006151,,0,,
release-1/rs_engine-signoff,6_final,0.000287,0.0,0.009166,,0,,
engine-route-9/signoff,6_final,0.004987,0.0,0.00924,,0,,64213
release-2/rs_slice-signoff,6_final,0.01043,0.0,0.006151,,0,,
release-2/rs_engine-signoff,6_final,0.004987,0.0,0.00924,,0,,
release-2/rs_slice-release,6_final,0.01043,0.0,0.006151,,0,,
release-3/rs_slice-signoff,6_final,0.01043,0.0,0.006151,,0,,
release-3/rs_engine-signoff,6_final,0.004987,0.0,0.00924,,0,,
engine-lvs-wells/lvs-as-built,lvs,,,,,,,
engine-lvs-wells/lvs-rvt-taps,lvs,,,,,,,
release-4/rs_slice-signoff,6_final,0.01043,0.0,0.006151,,0,,
release-4/rs_engine-signoff,6_final,0.004987,0.0,0.00924,,0,,
release-4/rs_engine-release,6_final,0.004987,0.0,0.00924,,0,,
release-4/rs_slice-release,6_final,0.01043,0.0,0.006151,,0,,
engine-port-mends/wide-add,5_place,-0.13193,-1.13870,0.01283,,,71208,64549
engine-port-mends/selection,5_place,-0.01364,-0.12564,0.01309,,,,
engine-port-mends/late-pick,5_place,-0.00029,-0.00029,0.01369,,,,
release-5/rs_slice-signoff,6_final,0.01043,0.0,0.006151,,0,,
release-5/rs_engine-signoff,6_final,-0.032932,-0.06806,0.008328,0,0,,
release-6/one-port-select,5_place,-0.00372,-0.02335,0.01305,,,,59149
release-6/load-copies,5_place,0.00070,0.0,0.01325,,,,59136
release-6/load-copies-cts,6_global_route,,,,60605,,,
release-6/gate-copies-at-place,5_place,-0.00015,-0.00015,0.01297,,,,61815
release-6/gate-copies-at-place,6_global_route,-0.03045,-2.50625,0.00373,0,,71957,
release-7/generation-at-port,5_place,-0.00250,-0.00604,0.01501,,,,62257
release-7/leaf-groups-of-six,6_global_route,-0.01163,-0.39407,0.00392,0,,,
release-7/generation-at-port,6_global_route,-0.01862,-0.05369,0.00380,0,,72033,
release-7/generation-at-port,6_route,-0.02114,,-0.00249,,0,,
release-7/generation-at-port,6_eco,0.00830,,0.00882,,0,,
release-7/generation-at-port,6_final,0.00830,0.0,0.00882,,0,,
