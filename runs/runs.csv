run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
engine mapping ripple,2026-12-22,tgen_engine,detail_place,-0.0650,-0.598,,,,4331,89e9acf
engine mapping kogge-stone 1000 ps,2026-12-22,tgen_engine,detail_place,-0.0281,-0.142,,,,4356,f0cf72d
engine mapping kogge-stone 500 ps,2026-12-22,tgen_engine,detail_place,0.0358,0,,,,4353,9e16de3
engine final floorplan,2026-12-22,tgen_engine,detail_place,-0.0214,-2.437,,,,4350.5,
top run 4,2026-12-22,tgen_top,detail_place,0.0130,0,,,,4133,
engine two field editors,2026-12-22,tgen_engine,detail_place,0.0018,0,,,,4010.2,
top run 5,2026-12-22,tgen_top,detail_place,0.0225,0,,,,3739,
engine first route,2026-12-22,tgen_engine,global_route,-0.0164,-0.0164,0.0042,0,,,
engine run 6,2026-12-22,tgen_engine,final,0.0155,0,0.0008,0,0,4580.4,b2a548b
top run 6,2026-12-23,tgen_top,global_route,-0.0054,-0.1692,-0.0421,0,,4266.3,0862dad
top run 7,2026-12-23,tgen_top,global_route,0.0081,0,0.0093,0,,4423.0,f32d131
top run 7,2026-12-23,tgen_top,final,0.0061,0,-0.0431,0,0,4423.0,d913dee
engine run 7,2026-12-23,tgen_engine,global_route,-0.0137,-0.3046,0.0115,0,,,a7996c6
engine run 7,2026-12-23,tgen_engine,final,0.0089,0,-0.0008,0,0,4817.2,2b4df88
engine run 7,2026-12-23,tgen_engine,signoff,0.0005,0,0.0047,0,0,4817.2,cca0245
engine run 7 rebuilt,2026-12-23,tgen_engine,signoff,0.0005,0,0.0047,0,0,4817.2,a626d16
top run 8 new machine (before repair),2026-12-24,tgen_top,global_route,-0.0915,-69.2267,-0.0840,0,,,ea42c2d
top run 9 (before repair),2026-12-24,tgen_top,global_route,-0.0697,-26.2832,-0.0286,0,,,ff75ad5
top run 10 (repaired),2026-12-24,tgen_top,global_route,-0.0273,-0.1037,0.0111,0,,,a9ef381
top run 10 (stopped in detailed routing),2026-12-24,tgen_top,route,,,,0,29,,a9ef381
top run 11 (notch-corner keep-out; failed legalization check in repair),2026-12-24,tgen_top,repair,,,,,,,295b7df
top run 12 (repaired),2026-12-24,tgen_top,global_route,-0.0623,-0.5731,-0.0036,0,,,9e29ba3
top run 12,2026-12-24,tgen_top,route,,,,0,1,,9e29ba3
top run 12 (after ECO threshold swap),2026-12-24,tgen_top,final,-0.0218,-0.0498,-0.0084,0,1,,eb6d206
top run 12 (ECO with new route),2026-12-24,tgen_top,eco,0.0034,0,0.0093,,0,,43f9b75
top run 12 (ECO with new route),2026-12-24,tgen_top,signoff,0.0069,0,0.0093,0,0,5264.9,43f9b75
engine budget trial rx tx_ready 850,2026-12-24,tgen_engine,global_route,-0.2442,-97.0225,-0.0351,,,,
engine budget trial rx 870/30,2026-12-24,tgen_engine,global_route,-0.0466,-7.7048,-0.0057,,,,
top run 12 (ECO with new route),2026-12-24,tgen_top,final,0.0034,0,0.0093,0,0,,43f9b75
engine run 7 (ECO),2026-12-25,tgen_engine,final,0.0144,0,-0.0008,,0,4817.2,02d66cf
engine run 7 (ECO),2026-12-25,tgen_engine,signoff,0.0083,0,0.0047,0,0,4817.2,02d66cf
top run 12 (swap stage),2026-12-25,tgen_top,final,0.0227,0,0.0093,0,0,5264.9,02d66cf
top run 12 (swap stage),2026-12-25,tgen_top,signoff,0.0248,0,0.0093,0,0,5264.9,02d66cf
engine run 7 (recovery),2026-12-25,tgen_engine,final,0.0146,0,-0.0009,0,0,4671.5,b74b1f3
top run 12 (on engine recovery),2026-12-25,tgen_top,final,0.0231,0,0.0098,0,0,5264.9,b74b1f3
engine run 7 (recovery),2026-12-25,tgen_engine,signoff,0.0085,0,0.0038,0,0,4671.5,b74b1f3
top run 12 (on engine recovery),2026-12-25,tgen_top,signoff,0.0239,0,0.0098,0,0,5264.9,b74b1f3
engine run 8 (release 1.1),2026-12-26,tgen_engine,global_route,-0.0110,-0.293,0.0144,0,,4643.6,bf06547
engine run 8 (release 1.1),2026-12-26,tgen_engine,final,0.0155,0,0.0077,0,0,4457.1,bf06547
engine run 8 (release 1.1),2026-12-26,tgen_engine,signoff,0.0150,0,0.0077,0,0,4457.1,f1d7ca8
top run 13 (release 1.1),2026-12-26,tgen_top,global_route,-0.1510,-4.095,0.0047,0,,5063.5,f1d7ca8
top run 13 rebuilt (budgets read again),2026-12-26,tgen_top,global_route,-0.0283,-0.064,0.0146,0,,,46a1d5a
engine run 9 (mended RTL),2026-12-26,tgen_engine,global_route,-0.0122,-0.410,0.0096,0,,4631.4,e3427e7
engine run 9 (mended RTL),2026-12-26,tgen_engine,final,-0.0014,-0.003,0.0067,0,0,4631.4,e3427e7
top run 15 (mended RTL),2026-12-26,tgen_top,cts,-0.0626,-0.704,0.0140,,,4820.3,2bb35f4
top run 15 (mended RTL),2026-12-26,tgen_top,global_route,-0.1602,-1.894,0.0082,0,,5159.5,2bb35f4
engine run 9 (mended RTL),2026-12-26,tgen_engine,signoff,-0.0055,-0.038,0.0053,0,0,4452.3,6a9de34
engine run 10 (mended RTL),2026-12-26,tgen_engine,global_route,-0.0186,-1.208,0.0127,0,,4640.4,b9428e0
engine run 10 (mended RTL),2026-12-26,tgen_engine,final,-0.0147,-0.584,0.0053,0,0,4640.4,b9428e0
engine run 10 (mended RTL),2026-12-26,tgen_engine,recover,0.0051,0.000,0.0046,0,0,4463.8,2e51cdf
engine run 10 (mended RTL),2026-12-26,tgen_engine,signoff,0.0046,0.000,0.0046,0,0,4463.8,2e51cdf
top run 16 (planned feeds; uncommitted first planner),2026-12-26,tgen_top,global_route,0.0003,0.000,-0.0046,0,,4798.4,b9428e0
top run 17 (planned feeds),2026-12-26,tgen_top,global_route,-0.0127,-0.033,0.0128,0,,5005.1,71ad4a4
top run 18 (planned feeds),2026-12-26,tgen_top,global_route,-0.0043,-0.068,0.0097,0,,5007.1,71ad4a4
top run 19 (feed crossings on the pin's row),2026-12-27,tgen_top,global_route,,,,104,,,cf4c0a5
top run 20 (AXI readies on axi_clk),2026-12-27,tgen_top,global_route,-0.0019,-0.003,0.0160,0,,4960.2,ab6362a
