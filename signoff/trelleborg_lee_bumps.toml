# written by flow/top/bump_sources.py from build/pnr/trelleborg_lee/bumps.csv: the feed points under the bumps
[power]
sources.VDD = [["M9", 15.618, 12.880], ["M9", 15.618, 16.880], ["M9", 15.618, 20.880], ["M9", 15.618, 24.880], ["M9", 15.618, 112.880], ["M9", 15.618, 116.880], ["M9", 15.618, 120.880], ["M9", 15.618, 124.880], ["M9", 15.618, 212.880], ["M9", 15.618, 216.880], ["M9", 15.618, 220.880], ["M9", 15.618, 224.880], ["M9", 15.618, 312.880], ["M9", 15.618, 316.880], ["M9", 15.618, 320.880], ["M9", 15.618, 324.880], ["M9", 15.618, 412.880], ["M9", 15.618, 416.880], ["M9", 15.618, 420.880], ["M9", 15.618, 424.880], ["M9", 15.618, 512.880], ["M9", 15.618, 516.880], ["M9", 15.618, 520.880], ["M9", 15.618, 524.880], ["M9", 15.618, 612.880], ["M9", 15.618, 616.880], ["M9", 15.618, 620.880], ["M9", 15.618, 624.880], ["M9", 15.618, 712.880], ["M9", 15.618, 716.880], ["M9", 15.618, 720.880], ["M9", 15.618, 724.880], ["M9", 15.618, 812.880], ["M9", 15.618, 816.880], ["M9", 15.618, 820.880], ["M9", 15.618, 824.880], ["M9", 65.618, 62.880], ["M9", 65.618, 66.880], ["M9", 65.618, 70.880], ["M9", 65.618, 74.880], ["M9", 65.618, 162.880], ["M9", 65.618, 166.880], ["M9", 65.618, 170.880], ["M9", 65.618, 174.880], ["M9", 65.618, 262.880], ["M9", 65.618, 266.880], ["M9", 65.618, 270.880], ["M9", 65.618, 274.880], ["M9", 65.618, 362.880], ["M9", 65.618, 366.880], ["M9", 65.618, 370.880], ["M9", 65.618, 374.880], ["M9", 65.618, 462.880], ["M9", 65.618, 466.880], ["M9", 65.618, 470.880], ["M9", 65.618, 474.880], ["M9", 65.618, 562.880], ["M9", 65.618, 566.880], ["M9", 65.618, 570.880], ["M9", 65.618, 574.880], ["M9", 65.618, 662.880], ["M9", 65.618, 666.880], ["M9", 65.618, 670.880], ["M9", 65.618, 674.880], ["M9", 65.618, 762.880], ["M9", 65.618, 766.880], ["M9", 65.618, 770.880], ["M9", 65.618, 774.880], ["M9", 65.618, 862.880], ["M9", 65.618, 866.880], ["M9", 65.618, 870.880], ["M9", 65.618, 874.880], ["M9", 115.618, 12.880], ["M9", 115.618, 16.880], ["M9", 115.618, 20.880], ["M9", 115.618, 24.880], ["M9", 115.618, 112.880], ["M9", 115.618, 116.880], ["M9", 115.618, 120.880], ["M9", 115.618, 124.880], ["M9", 115.618, 212.880], ["M9", 115.618, 216.880], ["M9", 115.618, 220.880], ["M9", 115.618, 224.880], ["M9", 115.618, 312.880], ["M9", 115.618, 316.880], ["M9", 115.618, 320.880], ["M9", 115.618, 324.880], ["M9", 115.618, 412.880], ["M9", 115.618, 416.880], ["M9", 115.618, 420.880], ["M9", 115.618, 424.880], ["M9", 115.618, 512.880], ["M9", 115.618, 516.880], ["M9", 115.618, 520.880], ["M9", 115.618, 524.880], ["M9", 115.618, 612.880], ["M9", 115.618, 616.880], ["M9", 115.618, 620.880], ["M9", 115.618, 624.880], ["M9", 115.618, 712.880], ["M9", 115.618, 716.880], ["M9", 115.618, 720.880], ["M9", 115.618, 724.880], ["M9", 115.618, 812.880], ["M9", 115.618, 816.880], ["M9", 115.618, 820.880], ["M9", 115.618, 824.880], ["M9", 165.618, 62.880], ["M9", 165.618, 66.880], ["M9", 165.618, 70.880], ["M9", 165.618, 74.880], ["M9", 165.618, 162.880], ["M9", 165.618, 166.880], ["M9", 165.618, 170.880], ["M9", 165.618, 174.880], ["M9", 165.618, 262.880], ["M9", 165.618, 266.880], ["M9", 165.618, 270.880], ["M9", 165.618, 274.880], ["M9", 165.618, 362.880], ["M9", 165.618, 366.880], ["M9", 165.618, 370.880], ["M9", 165.618, 374.880], ["M9", 165.618, 462.880], ["M9", 165.618, 466.880], ["M9", 165.618, 470.880], ["M9", 165.618, 474.880], ["M9", 165.618, 562.880], ["M9", 165.618, 566.880], ["M9", 165.618, 570.880], ["M9", 165.618, 574.880], ["M9", 165.618, 662.880], ["M9", 165.618, 666.880], ["M9", 165.618, 670.880], ["M9", 165.618, 674.880], ["M9", 165.618, 762.880], ["M9", 165.618, 766.880], ["M9", 165.618, 770.880], ["M9", 165.618, 774.880], ["M9", 165.618, 862.880], ["M9", 165.618, 866.880], ["M9", 165.618, 870.880], ["M9", 165.618, 874.880], ["M9", 215.618, 12.880], ["M9", 215.618, 16.880], ["M9", 215.618, 20.880], ["M9", 215.618, 24.880], ["M9", 215.618, 112.880], ["M9", 215.618, 116.880], ["M9", 215.618, 120.880], ["M9", 215.618, 124.880], ["M9", 215.618, 212.880], ["M9", 215.618, 216.880], ["M9", 215.618, 220.880], ["M9", 215.618, 224.880], ["M9", 215.618, 312.880], ["M9", 215.618, 316.880], ["M9", 215.618, 320.880], ["M9", 215.618, 324.880], ["M9", 215.618, 412.880], ["M9", 215.618, 416.880], ["M9", 215.618, 420.880], ["M9", 215.618, 424.880], ["M9", 215.618, 512.880], ["M9", 215.618, 516.880], ["M9", 215.618, 520.880], ["M9", 215.618, 524.880], ["M9", 215.618, 612.880], ["M9", 215.618, 616.880], ["M9", 215.618, 620.880], ["M9", 215.618, 624.880], ["M9", 215.618, 712.880], ["M9", 215.618, 716.880], ["M9", 215.618, 720.880], ["M9", 215.618, 724.880], ["M9", 215.618, 812.880], ["M9", 215.618, 816.880], ["M9", 215.618, 820.880], ["M9", 215.618, 824.880]]
sources.VSS = [["M9", 18.743, 62.880], ["M9", 18.743, 66.880], ["M9", 18.743, 70.880], ["M9", 18.743, 74.880], ["M9", 18.743, 162.880], ["M9", 18.743, 166.880], ["M9", 18.743, 170.880], ["M9", 18.743, 174.880], ["M9", 18.743, 262.880], ["M9", 18.743, 266.880], ["M9", 18.743, 270.880], ["M9", 18.743, 274.880], ["M9", 18.743, 362.880], ["M9", 18.743, 366.880], ["M9", 18.743, 370.880], ["M9", 18.743, 374.880], ["M9", 18.743, 462.880], ["M9", 18.743, 466.880], ["M9", 18.743, 470.880], ["M9", 18.743, 474.880], ["M9", 18.743, 562.880], ["M9", 18.743, 566.880], ["M9", 18.743, 570.880], ["M9", 18.743, 574.880], ["M9", 18.743, 662.880], ["M9", 18.743, 666.880], ["M9", 18.743, 670.880], ["M9", 18.743, 674.880], ["M9", 18.743, 762.880], ["M9", 18.743, 766.880], ["M9", 18.743, 770.880], ["M9", 18.743, 774.880], ["M9", 18.743, 862.880], ["M9", 18.743, 866.880], ["M9", 18.743, 870.880], ["M9", 18.743, 874.880], ["M9", 68.743, 12.880], ["M9", 68.743, 16.880], ["M9", 68.743, 20.880], ["M9", 68.743, 24.880], ["M9", 68.743, 112.880], ["M9", 68.743, 116.880], ["M9", 68.743, 120.880], ["M9", 68.743, 124.880], ["M9", 68.743, 212.880], ["M9", 68.743, 216.880], ["M9", 68.743, 220.880], ["M9", 68.743, 224.880], ["M9", 68.743, 312.880], ["M9", 68.743, 316.880], ["M9", 68.743, 320.880], ["M9", 68.743, 324.880], ["M9", 68.743, 412.880], ["M9", 68.743, 416.880], ["M9", 68.743, 420.880], ["M9", 68.743, 424.880], ["M9", 68.743, 512.880], ["M9", 68.743, 516.880], ["M9", 68.743, 520.880], ["M9", 68.743, 524.880], ["M9", 68.743, 612.880], ["M9", 68.743, 616.880], ["M9", 68.743, 620.880], ["M9", 68.743, 624.880], ["M9", 68.743, 712.880], ["M9", 68.743, 716.880], ["M9", 68.743, 720.880], ["M9", 68.743, 724.880], ["M9", 68.743, 812.880], ["M9", 68.743, 816.880], ["M9", 68.743, 820.880], ["M9", 68.743, 824.880], ["M9", 118.743, 62.880], ["M9", 118.743, 66.880], ["M9", 118.743, 70.880], ["M9", 118.743, 74.880], ["M9", 118.743, 162.880], ["M9", 118.743, 166.880], ["M9", 118.743, 170.880], ["M9", 118.743, 174.880], ["M9", 118.743, 262.880], ["M9", 118.743, 266.880], ["M9", 118.743, 270.880], ["M9", 118.743, 274.880], ["M9", 118.743, 362.880], ["M9", 118.743, 366.880], ["M9", 118.743, 370.880], ["M9", 118.743, 374.880], ["M9", 118.743, 462.880], ["M9", 118.743, 466.880], ["M9", 118.743, 470.880], ["M9", 118.743, 474.880], ["M9", 118.743, 562.880], ["M9", 118.743, 566.880], ["M9", 118.743, 570.880], ["M9", 118.743, 574.880], ["M9", 118.743, 662.880], ["M9", 118.743, 666.880], ["M9", 118.743, 670.880], ["M9", 118.743, 674.880], ["M9", 118.743, 762.880], ["M9", 118.743, 766.880], ["M9", 118.743, 770.880], ["M9", 118.743, 774.880], ["M9", 118.743, 862.880], ["M9", 118.743, 866.880], ["M9", 118.743, 870.880], ["M9", 118.743, 874.880], ["M9", 168.743, 12.880], ["M9", 168.743, 16.880], ["M9", 168.743, 20.880], ["M9", 168.743, 24.880], ["M9", 168.743, 112.880], ["M9", 168.743, 116.880], ["M9", 168.743, 120.880], ["M9", 168.743, 124.880], ["M9", 168.743, 212.880], ["M9", 168.743, 216.880], ["M9", 168.743, 220.880], ["M9", 168.743, 224.880], ["M9", 168.743, 312.880], ["M9", 168.743, 316.880], ["M9", 168.743, 320.880], ["M9", 168.743, 324.880], ["M9", 168.743, 412.880], ["M9", 168.743, 416.880], ["M9", 168.743, 420.880], ["M9", 168.743, 424.880], ["M9", 168.743, 512.880], ["M9", 168.743, 516.880], ["M9", 168.743, 520.880], ["M9", 168.743, 524.880], ["M9", 168.743, 612.880], ["M9", 168.743, 616.880], ["M9", 168.743, 620.880], ["M9", 168.743, 624.880], ["M9", 168.743, 712.880], ["M9", 168.743, 716.880], ["M9", 168.743, 720.880], ["M9", 168.743, 724.880], ["M9", 168.743, 812.880], ["M9", 168.743, 816.880], ["M9", 168.743, 820.880], ["M9", 168.743, 824.880], ["M9", 218.743, 62.880], ["M9", 218.743, 66.880], ["M9", 218.743, 70.880], ["M9", 218.743, 74.880], ["M9", 218.743, 162.880], ["M9", 218.743, 166.880], ["M9", 218.743, 170.880], ["M9", 218.743, 174.880], ["M9", 218.743, 262.880], ["M9", 218.743, 266.880], ["M9", 218.743, 270.880], ["M9", 218.743, 274.880], ["M9", 218.743, 362.880], ["M9", 218.743, 366.880], ["M9", 218.743, 370.880], ["M9", 218.743, 374.880], ["M9", 218.743, 462.880], ["M9", 218.743, 466.880], ["M9", 218.743, 470.880], ["M9", 218.743, 474.880], ["M9", 218.743, 562.880], ["M9", 218.743, 566.880], ["M9", 218.743, 570.880], ["M9", 218.743, 574.880], ["M9", 218.743, 662.880], ["M9", 218.743, 666.880], ["M9", 218.743, 670.880], ["M9", 218.743, 674.880], ["M9", 218.743, 762.880], ["M9", 218.743, 766.880], ["M9", 218.743, 770.880], ["M9", 218.743, 774.880], ["M9", 218.743, 862.880], ["M9", 218.743, 866.880], ["M9", 218.743, 870.880], ["M9", 218.743, 874.880]]
