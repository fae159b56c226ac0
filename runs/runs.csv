run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
tlee_part-place-1,tlee_part,placed,-64.3,-621.4,,0,,19338,uncommitted
tlee_part-place-2,tlee_part,placed,-40.8,-182.4,,0,,19327,uncommitted
tlee_part-place-3,tlee_part,placed,-42.7,-165.9,-6.5,0,,19327,uncommitted
tlee_part-place-4,tlee_part,placed,-17.6,-63.9,-6.5,0,,18643,uncommitted
trelleborg_lee-place-1,trelleborg_lee,placed,-808.1,-4017522.0,-5.7,38426,,148315,uncommitted
trelleborg_lee-place-2,trelleborg_lee,placed,-631.8,-2134689.7,-6.2,0,,144133,uncommitted
tlee_part-cts-1,tlee_part,cts,25.5,0.0,8.1,,,18899,uncommitted
tlee_part-cts-2,tlee_part,cts,18.4,0.0,8.0,,,18862,uncommitted
tlee_part-groute-1,tlee_part,groute,12.5,0.0,9.7,0,,18890,uncommitted
tlee_part-route-1,tlee_part,route,17.6,0.0,9.5,0,0,18890,uncommitted
tlee_part-route-2,tlee_part,route,16.9,0.0,9.5,0,0,18890,uncommitted
tlee_part-signoff-1,tlee_part,signoff,23.0,0.0,9.6,0,0,18890,uncommitted
trelleborg_lee-place-3,trelleborg_lee,placed,-522.6,-462713.4,-5.8,,,,uncommitted
trelleborg_lee-place-4,trelleborg_lee,placed,-369.8,-354230.4,-6.3,24,,147141,uncommitted
trelleborg_lee-place-5,trelleborg_lee,placed,-473.0,-367348.4,-5.7,33,,147135,uncommitted
trelleborg_lee-place-6,trelleborg_lee,placed,-452.1,-458389.6,-4.0,46,,147217,uncommitted
trelleborg_lee-place-7,trelleborg_lee,placed,-759.5,-893983.2,0.0,1108525,,148104,uncommitted
trelleborg_lee-place-8,trelleborg_lee,placed,-1105.7,-916333.4,-6.1,23221,,147574,uncommitted
trelleborg_lee-place-9,trelleborg_lee,placed,-376.8,-344639.8,-6.3,32,,147184,uncommitted
trelleborg_lee-place-10,trelleborg_lee,placed,-403.3,-332334.4,-5.8,80,,147151,uncommitted
trelleborg_lee-place-11,trelleborg_lee,placed,-493.9,-428018.9,-5.1,842,,147258,uncommitted
trelleborg_lee-place-12,trelleborg_lee,placed,-765.5,-570611.2,-6.5,922,,147258,uncommitted
trelleborg_lee-cts-1,trelleborg_lee,cts,-233.5,-62743.5,0.8,,,147663,uncommitted
trelleborg_lee-cts-2,trelleborg_lee,cts,-285.5,-61190.6,1.3,,,147525,uncommitted
trelleborg_lee-cts-3,trelleborg_lee,cts,-279.0,-61155.8,1.4,,,147682,uncommitted
trelleborg_lee-cts-4,trelleborg_lee,cts,-352.9,-106292.8,1.0,,,147554,uncommitted
trelleborg_lee-groute-1,trelleborg_lee,groute,-403.2,-279025.9,-6.4,25054,,149946,uncommitted
trelleborg_lee-place-13,trelleborg_lee,placed,-376.8,-344639.8,-6.3,32,,147184,uncommitted
trelleborg_lee-place-14,trelleborg_lee,placed,-306.3,-323775.6,-6.2,48,,147186,uncommitted
trelleborg_lee-place-15,trelleborg_lee,placed,-287.4,-353881.0,-6.0,146,,147190,uncommitted
trelleborg_lee-cts-5,trelleborg_lee,cts,-228.8,-62544.3,1.0,,,147626,uncommitted
trelleborg_lee-cts-6,trelleborg_lee,cts,-235.6,-46406.5,0.9,,,147501,uncommitted
trelleborg_lee-groute-2,trelleborg_lee,groute,-361.5,-230777.0,-1.6,29708,,150224,uncommitted
trelleborg_lee-place-16,trelleborg_lee,placed,-335.2,-314984.1,-5.1,6143,,147263,b427ad8
trelleborg_lee-synth-1,trelleborg_lee,synth,-147.6,-30383.6,,,,22437,d52a69a
trelleborg_lee-synth-2,trelleborg_lee,synth,-107.4,-4665.5,,,,22920,c366092
trelleborg_lee-synth-before-close,trelleborg_lee,synth,-147.6,-30383.6,,,,22437,d52a69a
trelleborg_lee-synth-close,trelleborg_lee,synth,-142.9,-22953.3,,,,22821,d441742
trelleborg_lee-synth-before-timing2,trelleborg_lee,synth,-144.3,-35436.1,,,,23067,fb982e4
trelleborg_lee-synth-timing2,trelleborg_lee,synth,-35.6,-814.7,,,,23253,e32fa7e
trelleborg_lee-place-timing2,trelleborg_lee,placed,-303.2,-84198.1,-5.5,,,148025,e32fa7e
trelleborg_lee-cts-9,trelleborg_lee,cts,-94.6,-8005.7,0.8,,,,6196125
trelleborg_lee-groute-9,trelleborg_lee,groute,-55.5,-12633.0,9.7,51,,,6196125
trelleborg_lee-final-9,trelleborg_lee,final,-54.9,-9051.9,8.3,,0,,6196125
trelleborg_lee-eco-1,trelleborg_lee,eco,-14.8,-1322.1,10.8,,0,,6196125
trelleborg_lee-cts-10,trelleborg_lee,cts,-120.4,-10445.6,3.3,,,19871,f59832a
trelleborg_lee-groute-10,trelleborg_lee,groute,-57.4,-728.7,7.8,60,,21829,f59832a
trelleborg_lee-route-10,trelleborg_lee,route,-61.5,-809.5,8.3,,0,21829,f59832a
trelleborg_lee-eco-2,trelleborg_lee,eco,-14.7,-137.1,10.6,,0,21875,f59832a
trelleborg_lee-cts-11,trelleborg_lee,cts,-76.8,-14254.0,2.8,,,19857,083c2b9
trelleborg_lee-groute-11,trelleborg_lee,groute,-98.5,-438.8,9.4,48,,21856,083c2b9
trelleborg_lee-route-11,trelleborg_lee,route,-113.1,-482.3,8.8,,0,21856,083c2b9
trelleborg_lee-eco-3,trelleborg_lee,eco,-25.4,-305.0,10.7,,0,21908,083c2b9
trelleborg_lee-cts-12,trelleborg_lee,cts,-96.9,-8072.7,1.0,,,19969,6dc9a40
trelleborg_lee-groute-12,trelleborg_lee,groute,-89.8,-10606.6,2.6,,,21519,6dc9a40
trelleborg_lee-cts-13,trelleborg_lee,cts,-99.1,-13984.1,1.8,,,19820,96cadaf
trelleborg_lee-groute-13,trelleborg_lee,groute,-74.4,-5270.4,1.9,57,,21470,96cadaf
trelleborg_lee-route-13,trelleborg_lee,route,-56.4,-5497.8,9.3,,0,21470,96cadaf
trelleborg_lee-eco-4,trelleborg_lee,eco,-21.7,-2392.6,9.5,,0,21510,96cadaf
tlee_part-cts-3,tlee_part,cts,16.5,0.0,8.1,,,18708,a8759a0
tlee_part-groute-2,tlee_part,groute,8.0,0.0,8.5,0,,18771,a8759a0
tlee_part-route-3,tlee_part,route,7.6,0.0,2.1,,0,18771,a8759a0
tlee_part-signoff-2,tlee_part,signoff,12.6,0.0,5.5,,0,18771,a91c2c8
trelleborg_lee-cts-14,trelleborg_lee,cts,-157.0,-25981.8,2.0,,,19835,a8759a0
trelleborg_lee-groute-14,trelleborg_lee,groute,-78.5,-3874.9,1.6,,,21489,a8759a0
trelleborg_lee-route-14,trelleborg_lee,route,-68.5,-4304.6,4.8,,0,21489,a8759a0
trelleborg_lee-eco-5,trelleborg_lee,eco,-17.9,-132.1,4.8,,0,21557,a8759a0
trelleborg_lee-eco2-1,trelleborg_lee,eco,-7.8,-8.5,4.8,,0,21567,912658f
trelleborg_lee-eco3-1,trelleborg_lee,eco,-1.9,-1.9,4.7,,0,21568,912658f
trelleborg_lee-signoff-slack-3,trelleborg_lee,signoff,1.0,0.0,10.9,,,21568,912658f
trelleborg_lee-signoff-2,trelleborg_lee,signoff,1.0,0.0,10.9,,0,21568,e4ef08b
trelleborg_lee-eco4-1,trelleborg_lee,eco,-1.9,-1.9,4.7,,0,21568,f6003ba
trelleborg_lee-signoff-3,trelleborg_lee,signoff,1.0,0.0,10.9,,0,21568,a224557
tlee_part-signoff-3,tlee_part,signoff,12.6,0.0,5.5,,0,18771,b03b1c3
trelleborg_lee-place-17,trelleborg_lee,placed,-189.1,-61480.6,-5.8,,,148197,140ba49
trelleborg_lee-place-repaired-1,trelleborg_lee,placed,0.0,0.0,,,,148197,140ba49
trelleborg_lee-cts-15,trelleborg_lee,cts,-41.3,-1314.7,8.1,,,19798,140ba49
trelleborg_lee-groute-15,trelleborg_lee,groute,-45.6,-3888.6,0.9,62,,21301,140ba49
trelleborg_lee-route-15,trelleborg_lee,route,-68.5,-6154.6,2.5,,0,21301,140ba49
trelleborg_lee-eco-6,trelleborg_lee,eco,-35.4,-149.2,2.5,,0,21368,140ba49
trelleborg_lee-eco2-2,trelleborg_lee,eco,-35.0,-96.6,2.4,,0,21377,140ba49
trelleborg_lee-eco3-2,trelleborg_lee,eco,-34.9,-95.7,2.4,,0,21377,140ba49
trelleborg_lee-eco4-2,trelleborg_lee,eco,-34.9,-95.8,2.4,,0,21377,140ba49
trelleborg_lee-signoff-slack-4,trelleborg_lee,signoff,5.1,0.0,9.5,,,21377,140ba49
trelleborg_lee-signoff-4,trelleborg_lee,signoff,5.1,0.0,9.5,,0,21377,3dbaac7
tlee_part-signoff-4,tlee_part,signoff,12.6,0.0,5.5,,0,18771,a55d542
tlee_part-signoff-5,tlee_part,signoff,12.6,0.0,5.5,,0,18771,8b56e72
trelleborg_lee-place-16,trelleborg_lee,placed,-10.1,-84.6,-5.7,,,148184,edba81b
trelleborg_lee-cts-16,trelleborg_lee,cts,-71.3,-9303.3,6.9,,,19797,edba81b
trelleborg_lee-groute-16,trelleborg_lee,groute,-58.8,-292.8,3.2,56,,21708,edba81b
trelleborg_lee-route-16,trelleborg_lee,route,-64.0,-625.3,-3.7,,0,21708,edba81b
trelleborg_lee-eco-7,trelleborg_lee,eco,-4.9,-9.3,4.8,,0,21785,edba81b
trelleborg_lee-eco2-3,trelleborg_lee,eco,-2.0,-2.0,4.8,,0,21788,edba81b
trelleborg_lee-eco3-3,trelleborg_lee,eco,0.0,0.0,4.8,,0,21789,edba81b
trelleborg_lee-eco4-3,trelleborg_lee,eco,0.0,0.0,4.8,,0,21789,edba81b
trelleborg_lee-signoff-slack-5,trelleborg_lee,signoff,16.1,0.0,9.9,,,21789,edba81b
trelleborg_lee-signoff-5,trelleborg_lee,signoff,16.1,0.0,9.9,,0,21789,a5eab17
tlee_part-signoff-6,tlee_part,signoff,12.6,0.0,5.5,,0,18771,d1768d3
trelleborg_lee-place-17,trelleborg_lee,placed,-24.9,-725.5,-5.7,,,148078,43ed0b4
trelleborg_lee-cts-17,trelleborg_lee,cts,-58.9,-8151.6,2.3,,,19904,43ed0b4
trelleborg_lee-groute-17,trelleborg_lee,groute,-32.9,-46.9,4.1,49,,21571,43ed0b4
trelleborg_lee-route-17,trelleborg_lee,route,-55.2,-419.4,7.1,,0,21571,43ed0b4
trelleborg_lee-eco-8,trelleborg_lee,eco,-5.1,-5.2,7.1,,0,21639,43ed0b4
trelleborg_lee-eco2-4,trelleborg_lee,eco,-5.1,-9.8,6.9,,0,21788,43ed0b4
trelleborg_lee-eco3-4,trelleborg_lee,eco,-3.5,-6.2,6.9,,0,21788,43ed0b4
trelleborg_lee-eco4-4,trelleborg_lee,eco,-3.5,-6.2,6.9,,0,21788,43ed0b4
trelleborg_lee-signoff-slack-6,trelleborg_lee,signoff,5.0,0.0,10.3,,,21788,43ed0b4
trelleborg_lee-signoff-6,trelleborg_lee,signoff,5.0,0.0,10.3,,0,21788,773a0c7
tlee_part-signoff-7,tlee_part,signoff,12.6,0.0,5.5,,0,18771,43ed0b4
trelleborg_lee-final-10,trelleborg_lee,final,-3.5,-6.2,6.9,,0,21788,4a2e703
trelleborg_lee-cts-18,trelleborg_lee,cts,-74.2,-8530.9,1.0,,,20086,38cba83
trelleborg_lee-groute-18,trelleborg_lee,groute,-84.2,-23105.4,3.2,,,21498,38cba83
trelleborg_lee-route-18,trelleborg_lee,route,-60.8,-14403.1,2.8,,0,21498,38cba83
trelleborg_lee-eco-9,trelleborg_lee,eco,-21.0,-3358.9,2.8,,0,21582,38cba83
trelleborg_lee-eco2-5,trelleborg_lee,eco,-20.3,-578.3,8.2,,0,21933,38cba83
trelleborg_lee-eco3-5,trelleborg_lee,eco,-16.9,-525.1,8.2,,0,21935,38cba83
trelleborg_lee-eco4-5,trelleborg_lee,eco,-16.9,-525.1,8.2,,0,21935,38cba83
trelleborg_lee-eco5-1,trelleborg_lee,eco,0.0,0.0,8.2,,0,21935,ad22535
trelleborg_lee-final-11,trelleborg_lee,final,0.0,0.0,8.2,,0,21935,ad22535
trelleborg_lee-eco6-1,trelleborg_lee,eco,0.0,0.0,8.5,,0,21791,uncommitted
trelleborg_lee-eco6-2,trelleborg_lee,eco,0.0,0.0,7.6,,0,21791,aea304c
trelleborg_lee-eco6-3,trelleborg_lee,eco,-32.9,,6.5,,0,,a26c931
trelleborg_lee-eco6-4,trelleborg_lee,eco,0.0,0.0,9.9,,0,21795,a26c931
trelleborg_lee-final-12,trelleborg_lee,final,0.0,0.0,9.9,,0,21795,a26c931
trelleborg_lee-eco6-5,trelleborg_lee,eco,-6.9,,8.2,,0,21840,a26c931
trelleborg_lee-final-13,trelleborg_lee,final,6.4,0.0,8.3,,0,21840,632d4fa
trelleborg_lee-eco7-1,trelleborg_lee,eco,-1.0,-1.0,5.6,,0,21836,7e65bdd
trelleborg_lee-eco7-2,trelleborg_lee,eco,-0.1,-0.1,-12.6,,0,21843,uncommitted
trelleborg_lee-eco7-3,trelleborg_lee,eco,0.0,0.0,5.4,,0,21842,c8ef162
trelleborg_lee-final-14,trelleborg_lee,final,0.0,0.0,5.4,,0,21842,c8ef162
