# written by flow/top/bump_sources.py from build/pnr/trelleborg_lee/bumps.csv and build/pnr/trelleborg_lee/grid.def: the feed points under the bumps
[power]
sources.VDD = [["M9", 15.671, 14.500], ["M9", 21.921, 14.500], ["M9", 15.671, 18.500], ["M9", 21.921, 18.500], ["M9", 15.671, 22.500], ["M9", 21.921, 22.500], ["M9", 15.671, 26.500], ["M9", 21.921, 26.500], ["M9", 15.671, 114.500], ["M9", 21.921, 114.500], ["M9", 15.671, 118.500], ["M9", 21.921, 118.500], ["M9", 15.671, 122.500], ["M9", 21.921, 122.500], ["M9", 15.671, 126.500], ["M9", 21.921, 126.500], ["M9", 15.671, 214.500], ["M9", 21.921, 214.500], ["M9", 15.671, 218.500], ["M9", 21.921, 218.500], ["M9", 15.671, 222.500], ["M9", 21.921, 222.500], ["M9", 15.671, 226.500], ["M9", 21.921, 226.500], ["M9", 15.671, 314.500], ["M9", 21.921, 314.500], ["M9", 15.671, 318.500], ["M9", 21.921, 318.500], ["M9", 15.671, 322.500], ["M9", 21.921, 322.500], ["M9", 15.671, 326.500], ["M9", 21.921, 326.500], ["M9", 15.671, 414.500], ["M9", 21.921, 414.500], ["M9", 15.671, 418.500], ["M9", 21.921, 418.500], ["M9", 15.671, 422.500], ["M9", 21.921, 422.500], ["M9", 15.671, 426.500], ["M9", 21.921, 426.500], ["M9", 15.671, 514.500], ["M9", 21.921, 514.500], ["M9", 15.671, 518.500], ["M9", 21.921, 518.500], ["M9", 15.671, 522.500], ["M9", 21.921, 522.500], ["M9", 15.671, 526.500], ["M9", 21.921, 526.500], ["M9", 15.671, 614.500], ["M9", 21.921, 614.500], ["M9", 15.671, 618.500], ["M9", 21.921, 618.500], ["M9", 15.671, 622.500], ["M9", 21.921, 622.500], ["M9", 15.671, 626.500], ["M9", 21.921, 626.500], ["M9", 15.671, 714.500], ["M9", 21.921, 714.500], ["M9", 15.671, 718.500], ["M9", 21.921, 718.500], ["M9", 15.671, 722.500], ["M9", 21.921, 722.500], ["M9", 15.671, 726.500], ["M9", 21.921, 726.500], ["M9", 15.671, 814.500], ["M9", 21.921, 814.500], ["M9", 15.671, 818.500], ["M9", 21.921, 818.500], ["M9", 15.671, 822.500], ["M9", 21.921, 822.500], ["M9", 15.671, 826.500], ["M9", 21.921, 826.500], ["M9", 65.671, 64.500], ["M9", 71.921, 64.500], ["M9", 65.671, 68.500], ["M9", 71.921, 68.500], ["M9", 65.671, 72.500], ["M9", 71.921, 72.500], ["M9", 65.671, 76.500], ["M9", 71.921, 76.500], ["M9", 65.671, 164.500], ["M9", 71.921, 164.500], ["M9", 65.671, 168.500], ["M9", 71.921, 168.500], ["M9", 65.671, 172.500], ["M9", 71.921, 172.500], ["M9", 65.671, 176.500], ["M9", 71.921, 176.500], ["M9", 65.671, 264.500], ["M9", 71.921, 264.500], ["M9", 65.671, 268.500], ["M9", 71.921, 268.500], ["M9", 65.671, 272.500], ["M9", 71.921, 272.500], ["M9", 65.671, 276.500], ["M9", 71.921, 276.500], ["M9", 65.671, 364.500], ["M9", 71.921, 364.500], ["M9", 65.671, 368.500], ["M9", 71.921, 368.500], ["M9", 65.671, 372.500], ["M9", 71.921, 372.500], ["M9", 65.671, 376.500], ["M9", 71.921, 376.500], ["M9", 65.671, 464.500], ["M9", 71.921, 464.500], ["M9", 65.671, 468.500], ["M9", 71.921, 468.500], ["M9", 65.671, 472.500], ["M9", 71.921, 472.500], ["M9", 65.671, 476.500], ["M9", 71.921, 476.500], ["M9", 65.671, 564.500], ["M9", 71.921, 564.500], ["M9", 65.671, 568.500], ["M9", 71.921, 568.500], ["M9", 65.671, 572.500], ["M9", 71.921, 572.500], ["M9", 65.671, 576.500], ["M9", 71.921, 576.500], ["M9", 65.671, 664.500], ["M9", 71.921, 664.500], ["M9", 65.671, 668.500], ["M9", 71.921, 668.500], ["M9", 65.671, 672.500], ["M9", 71.921, 672.500], ["M9", 65.671, 676.500], ["M9", 71.921, 676.500], ["M9", 65.671, 764.500], ["M9", 71.921, 764.500], ["M9", 65.671, 768.500], ["M9", 71.921, 768.500], ["M9", 65.671, 772.500], ["M9", 71.921, 772.500], ["M9", 65.671, 776.500], ["M9", 71.921, 776.500], ["M9", 65.671, 864.500], ["M9", 71.921, 864.500], ["M9", 65.671, 868.500], ["M9", 71.921, 868.500], ["M9", 65.671, 872.500], ["M9", 71.921, 872.500], ["M9", 65.671, 876.500], ["M9", 71.921, 876.500], ["M9", 115.671, 14.500], ["M9", 121.921, 14.500], ["M9", 115.671, 18.500], ["M9", 121.921, 18.500], ["M9", 115.671, 22.500], ["M9", 121.921, 22.500], ["M9", 115.671, 26.500], ["M9", 121.921, 26.500], ["M9", 115.671, 114.500], ["M9", 121.921, 114.500], ["M9", 115.671, 118.500], ["M9", 121.921, 118.500], ["M9", 115.671, 122.500], ["M9", 121.921, 122.500], ["M9", 115.671, 126.500], ["M9", 121.921, 126.500], ["M9", 115.671, 214.500], ["M9", 121.921, 214.500], ["M9", 115.671, 218.500], ["M9", 121.921, 218.500], ["M9", 115.671, 222.500], ["M9", 121.921, 222.500], ["M9", 115.671, 226.500], ["M9", 121.921, 226.500], ["M9", 115.671, 314.500], ["M9", 121.921, 314.500], ["M9", 115.671, 318.500], ["M9", 121.921, 318.500], ["M9", 115.671, 322.500], ["M9", 121.921, 322.500], ["M9", 115.671, 326.500], ["M9", 121.921, 326.500], ["M9", 115.671, 414.500], ["M9", 121.921, 414.500], ["M9", 115.671, 418.500], ["M9", 121.921, 418.500], ["M9", 115.671, 422.500], ["M9", 121.921, 422.500], ["M9", 115.671, 426.500], ["M9", 121.921, 426.500], ["M9", 115.671, 514.500], ["M9", 121.921, 514.500], ["M9", 115.671, 518.500], ["M9", 121.921, 518.500], ["M9", 115.671, 522.500], ["M9", 121.921, 522.500], ["M9", 115.671, 526.500], ["M9", 121.921, 526.500], ["M9", 115.671, 614.500], ["M9", 121.921, 614.500], ["M9", 115.671, 618.500], ["M9", 121.921, 618.500], ["M9", 115.671, 622.500], ["M9", 121.921, 622.500], ["M9", 115.671, 626.500], ["M9", 121.921, 626.500], ["M9", 115.671, 714.500], ["M9", 121.921, 714.500], ["M9", 115.671, 718.500], ["M9", 121.921, 718.500], ["M9", 115.671, 722.500], ["M9", 121.921, 722.500], ["M9", 115.671, 726.500], ["M9", 121.921, 726.500], ["M9", 115.671, 814.500], ["M9", 121.921, 814.500], ["M9", 115.671, 818.500], ["M9", 121.921, 818.500], ["M9", 115.671, 822.500], ["M9", 121.921, 822.500], ["M9", 115.671, 826.500], ["M9", 121.921, 826.500], ["M9", 165.671, 64.500], ["M9", 171.921, 64.500], ["M9", 165.671, 68.500], ["M9", 171.921, 68.500], ["M9", 165.671, 72.500], ["M9", 171.921, 72.500], ["M9", 165.671, 76.500], ["M9", 171.921, 76.500], ["M9", 165.671, 164.500], ["M9", 171.921, 164.500], ["M9", 165.671, 168.500], ["M9", 171.921, 168.500], ["M9", 165.671, 172.500], ["M9", 171.921, 172.500], ["M9", 165.671, 176.500], ["M9", 171.921, 176.500], ["M9", 165.671, 264.500], ["M9", 171.921, 264.500], ["M9", 165.671, 268.500], ["M9", 171.921, 268.500], ["M9", 165.671, 272.500], ["M9", 171.921, 272.500], ["M9", 165.671, 276.500], ["M9", 171.921, 276.500], ["M9", 165.671, 364.500], ["M9", 171.921, 364.500], ["M9", 165.671, 368.500], ["M9", 171.921, 368.500], ["M9", 165.671, 372.500], ["M9", 171.921, 372.500], ["M9", 165.671, 376.500], ["M9", 171.921, 376.500], ["M9", 165.671, 464.500], ["M9", 171.921, 464.500], ["M9", 165.671, 468.500], ["M9", 171.921, 468.500], ["M9", 165.671, 472.500], ["M9", 171.921, 472.500], ["M9", 165.671, 476.500], ["M9", 171.921, 476.500], ["M9", 165.671, 564.500], ["M9", 171.921, 564.500], ["M9", 165.671, 568.500], ["M9", 171.921, 568.500], ["M9", 165.671, 572.500], ["M9", 171.921, 572.500], ["M9", 165.671, 576.500], ["M9", 171.921, 576.500], ["M9", 165.671, 664.500], ["M9", 171.921, 664.500], ["M9", 165.671, 668.500], ["M9", 171.921, 668.500], ["M9", 165.671, 672.500], ["M9", 171.921, 672.500], ["M9", 165.671, 676.500], ["M9", 171.921, 676.500], ["M9", 165.671, 764.500], ["M9", 171.921, 764.500], ["M9", 165.671, 768.500], ["M9", 171.921, 768.500], ["M9", 165.671, 772.500], ["M9", 171.921, 772.500], ["M9", 165.671, 776.500], ["M9", 171.921, 776.500], ["M9", 165.671, 864.500], ["M9", 171.921, 864.500], ["M9", 165.671, 868.500], ["M9", 171.921, 868.500], ["M9", 165.671, 872.500], ["M9", 171.921, 872.500], ["M9", 165.671, 876.500], ["M9", 171.921, 876.500], ["M9", 215.671, 14.500], ["M9", 221.921, 14.500], ["M9", 215.671, 18.500], ["M9", 221.921, 18.500], ["M9", 215.671, 22.500], ["M9", 221.921, 22.500], ["M9", 215.671, 26.500], ["M9", 221.921, 26.500], ["M9", 215.671, 114.500], ["M9", 221.921, 114.500], ["M9", 215.671, 118.500], ["M9", 221.921, 118.500], ["M9", 215.671, 122.500], ["M9", 221.921, 122.500], ["M9", 215.671, 126.500], ["M9", 221.921, 126.500], ["M9", 215.671, 214.500], ["M9", 221.921, 214.500], ["M9", 215.671, 218.500], ["M9", 221.921, 218.500], ["M9", 215.671, 222.500], ["M9", 221.921, 222.500], ["M9", 215.671, 226.500], ["M9", 221.921, 226.500], ["M9", 215.671, 314.500], ["M9", 221.921, 314.500], ["M9", 215.671, 318.500], ["M9", 221.921, 318.500], ["M9", 215.671, 322.500], ["M9", 221.921, 322.500], ["M9", 215.671, 326.500], ["M9", 221.921, 326.500], ["M9", 215.671, 414.500], ["M9", 221.921, 414.500], ["M9", 215.671, 418.500], ["M9", 221.921, 418.500], ["M9", 215.671, 422.500], ["M9", 221.921, 422.500], ["M9", 215.671, 426.500], ["M9", 221.921, 426.500], ["M9", 215.671, 514.500], ["M9", 221.921, 514.500], ["M9", 215.671, 518.500], ["M9", 221.921, 518.500], ["M9", 215.671, 522.500], ["M9", 221.921, 522.500], ["M9", 215.671, 526.500], ["M9", 221.921, 526.500], ["M9", 215.671, 614.500], ["M9", 221.921, 614.500], ["M9", 215.671, 618.500], ["M9", 221.921, 618.500], ["M9", 215.671, 622.500], ["M9", 221.921, 622.500], ["M9", 215.671, 626.500], ["M9", 221.921, 626.500], ["M9", 215.671, 714.500], ["M9", 221.921, 714.500], ["M9", 215.671, 718.500], ["M9", 221.921, 718.500], ["M9", 215.671, 722.500], ["M9", 221.921, 722.500], ["M9", 215.671, 726.500], ["M9", 221.921, 726.500], ["M9", 215.671, 814.500], ["M9", 221.921, 814.500], ["M9", 215.671, 818.500], ["M9", 221.921, 818.500], ["M9", 215.671, 822.500], ["M9", 221.921, 822.500], ["M9", 215.671, 826.500], ["M9", 221.921, 826.500]]
sources.VSS = [["M9", 12.546, 64.500], ["M9", 18.796, 64.500], ["M9", 12.546, 68.500], ["M9", 18.796, 68.500], ["M9", 12.546, 72.500], ["M9", 18.796, 72.500], ["M9", 12.546, 76.500], ["M9", 18.796, 76.500], ["M9", 12.546, 164.500], ["M9", 18.796, 164.500], ["M9", 12.546, 168.500], ["M9", 18.796, 168.500], ["M9", 12.546, 172.500], ["M9", 18.796, 172.500], ["M9", 12.546, 176.500], ["M9", 18.796, 176.500], ["M9", 12.546, 264.500], ["M9", 18.796, 264.500], ["M9", 12.546, 268.500], ["M9", 18.796, 268.500], ["M9", 12.546, 272.500], ["M9", 18.796, 272.500], ["M9", 12.546, 276.500], ["M9", 18.796, 276.500], ["M9", 12.546, 364.500], ["M9", 18.796, 364.500], ["M9", 12.546, 368.500], ["M9", 18.796, 368.500], ["M9", 12.546, 372.500], ["M9", 18.796, 372.500], ["M9", 12.546, 376.500], ["M9", 18.796, 376.500], ["M9", 12.546, 464.500], ["M9", 18.796, 464.500], ["M9", 12.546, 468.500], ["M9", 18.796, 468.500], ["M9", 12.546, 472.500], ["M9", 18.796, 472.500], ["M9", 12.546, 476.500], ["M9", 18.796, 476.500], ["M9", 12.546, 564.500], ["M9", 18.796, 564.500], ["M9", 12.546, 568.500], ["M9", 18.796, 568.500], ["M9", 12.546, 572.500], ["M9", 18.796, 572.500], ["M9", 12.546, 576.500], ["M9", 18.796, 576.500], ["M9", 12.546, 664.500], ["M9", 18.796, 664.500], ["M9", 12.546, 668.500], ["M9", 18.796, 668.500], ["M9", 12.546, 672.500], ["M9", 18.796, 672.500], ["M9", 12.546, 676.500], ["M9", 18.796, 676.500], ["M9", 12.546, 764.500], ["M9", 18.796, 764.500], ["M9", 12.546, 768.500], ["M9", 18.796, 768.500], ["M9", 12.546, 772.500], ["M9", 18.796, 772.500], ["M9", 12.546, 776.500], ["M9", 18.796, 776.500], ["M9", 12.546, 864.500], ["M9", 18.796, 864.500], ["M9", 12.546, 868.500], ["M9", 18.796, 868.500], ["M9", 12.546, 872.500], ["M9", 18.796, 872.500], ["M9", 12.546, 876.500], ["M9", 18.796, 876.500], ["M9", 62.546, 14.500], ["M9", 68.796, 14.500], ["M9", 62.546, 18.500], ["M9", 68.796, 18.500], ["M9", 62.546, 22.500], ["M9", 68.796, 22.500], ["M9", 62.546, 26.500], ["M9", 68.796, 26.500], ["M9", 62.546, 114.500], ["M9", 68.796, 114.500], ["M9", 62.546, 118.500], ["M9", 68.796, 118.500], ["M9", 62.546, 122.500], ["M9", 68.796, 122.500], ["M9", 62.546, 126.500], ["M9", 68.796, 126.500], ["M9", 62.546, 214.500], ["M9", 68.796, 214.500], ["M9", 62.546, 218.500], ["M9", 68.796, 218.500], ["M9", 62.546, 222.500], ["M9", 68.796, 222.500], ["M9", 62.546, 226.500], ["M9", 68.796, 226.500], ["M9", 62.546, 314.500], ["M9", 68.796, 314.500], ["M9", 62.546, 318.500], ["M9", 68.796, 318.500], ["M9", 62.546, 322.500], ["M9", 68.796, 322.500], ["M9", 62.546, 326.500], ["M9", 68.796, 326.500], ["M9", 62.546, 414.500], ["M9", 68.796, 414.500], ["M9", 62.546, 418.500], ["M9", 68.796, 418.500], ["M9", 62.546, 422.500], ["M9", 68.796, 422.500], ["M9", 62.546, 426.500], ["M9", 68.796, 426.500], ["M9", 62.546, 514.500], ["M9", 68.796, 514.500], ["M9", 62.546, 518.500], ["M9", 68.796, 518.500], ["M9", 62.546, 522.500], ["M9", 68.796, 522.500], ["M9", 62.546, 526.500], ["M9", 68.796, 526.500], ["M9", 62.546, 614.500], ["M9", 68.796, 614.500], ["M9", 62.546, 618.500], ["M9", 68.796, 618.500], ["M9", 62.546, 622.500], ["M9", 68.796, 622.500], ["M9", 62.546, 626.500], ["M9", 68.796, 626.500], ["M9", 62.546, 714.500], ["M9", 68.796, 714.500], ["M9", 62.546, 718.500], ["M9", 68.796, 718.500], ["M9", 62.546, 722.500], ["M9", 68.796, 722.500], ["M9", 62.546, 726.500], ["M9", 68.796, 726.500], ["M9", 62.546, 814.500], ["M9", 68.796, 814.500], ["M9", 62.546, 818.500], ["M9", 68.796, 818.500], ["M9", 62.546, 822.500], ["M9", 68.796, 822.500], ["M9", 62.546, 826.500], ["M9", 68.796, 826.500], ["M9", 112.546, 64.500], ["M9", 118.796, 64.500], ["M9", 112.546, 68.500], ["M9", 118.796, 68.500], ["M9", 112.546, 72.500], ["M9", 118.796, 72.500], ["M9", 112.546, 76.500], ["M9", 118.796, 76.500], ["M9", 112.546, 164.500], ["M9", 118.796, 164.500], ["M9", 112.546, 168.500], ["M9", 118.796, 168.500], ["M9", 112.546, 172.500], ["M9", 118.796, 172.500], ["M9", 112.546, 176.500], ["M9", 118.796, 176.500], ["M9", 112.546, 264.500], ["M9", 118.796, 264.500], ["M9", 112.546, 268.500], ["M9", 118.796, 268.500], ["M9", 112.546, 272.500], ["M9", 118.796, 272.500], ["M9", 112.546, 276.500], ["M9", 118.796, 276.500], ["M9", 112.546, 364.500], ["M9", 118.796, 364.500], ["M9", 112.546, 368.500], ["M9", 118.796, 368.500], ["M9", 112.546, 372.500], ["M9", 118.796, 372.500], ["M9", 112.546, 376.500], ["M9", 118.796, 376.500], ["M9", 112.546, 464.500], ["M9", 118.796, 464.500], ["M9", 112.546, 468.500], ["M9", 118.796, 468.500], ["M9", 112.546, 472.500], ["M9", 118.796, 472.500], ["M9", 112.546, 476.500], ["M9", 118.796, 476.500], ["M9", 112.546, 564.500], ["M9", 118.796, 564.500], ["M9", 112.546, 568.500], ["M9", 118.796, 568.500], ["M9", 112.546, 572.500], ["M9", 118.796, 572.500], ["M9", 112.546, 576.500], ["M9", 118.796, 576.500], ["M9", 112.546, 664.500], ["M9", 118.796, 664.500], ["M9", 112.546, 668.500], ["M9", 118.796, 668.500], ["M9", 112.546, 672.500], ["M9", 118.796, 672.500], ["M9", 112.546, 676.500], ["M9", 118.796, 676.500], ["M9", 112.546, 764.500], ["M9", 118.796, 764.500], ["M9", 112.546, 768.500], ["M9", 118.796, 768.500], ["M9", 112.546, 772.500], ["M9", 118.796, 772.500], ["M9", 112.546, 776.500], ["M9", 118.796, 776.500], ["M9", 112.546, 864.500], ["M9", 118.796, 864.500], ["M9", 112.546, 868.500], ["M9", 118.796, 868.500], ["M9", 112.546, 872.500], ["M9", 118.796, 872.500], ["M9", 112.546, 876.500], ["M9", 118.796, 876.500], ["M9", 162.546, 14.500], ["M9", 168.796, 14.500], ["M9", 162.546, 18.500], ["M9", 168.796, 18.500], ["M9", 162.546, 22.500], ["M9", 168.796, 22.500], ["M9", 162.546, 26.500], ["M9", 168.796, 26.500], ["M9", 162.546, 114.500], ["M9", 168.796, 114.500], ["M9", 162.546, 118.500], ["M9", 168.796, 118.500], ["M9", 162.546, 122.500], ["M9", 168.796, 122.500], ["M9", 162.546, 126.500], ["M9", 168.796, 126.500], ["M9", 162.546, 214.500], ["M9", 168.796, 214.500], ["M9", 162.546, 218.500], ["M9", 168.796, 218.500], ["M9", 162.546, 222.500], ["M9", 168.796, 222.500], ["M9", 162.546, 226.500], ["M9", 168.796, 226.500], ["M9", 162.546, 314.500], ["M9", 168.796, 314.500], ["M9", 162.546, 318.500], ["M9", 168.796, 318.500], ["M9", 162.546, 322.500], ["M9", 168.796, 322.500], ["M9", 162.546, 326.500], ["M9", 168.796, 326.500], ["M9", 162.546, 414.500], ["M9", 168.796, 414.500], ["M9", 162.546, 418.500], ["M9", 168.796, 418.500], ["M9", 162.546, 422.500], ["M9", 168.796, 422.500], ["M9", 162.546, 426.500], ["M9", 168.796, 426.500], ["M9", 162.546, 514.500], ["M9", 168.796, 514.500], ["M9", 162.546, 518.500], ["M9", 168.796, 518.500], ["M9", 162.546, 522.500], ["M9", 168.796, 522.500], ["M9", 162.546, 526.500], ["M9", 168.796, 526.500], ["M9", 162.546, 614.500], ["M9", 168.796, 614.500], ["M9", 162.546, 618.500], ["M9", 168.796, 618.500], ["M9", 162.546, 622.500], ["M9", 168.796, 622.500], ["M9", 162.546, 626.500], ["M9", 168.796, 626.500], ["M9", 162.546, 714.500], ["M9", 168.796, 714.500], ["M9", 162.546, 718.500], ["M9", 168.796, 718.500], ["M9", 162.546, 722.500], ["M9", 168.796, 722.500], ["M9", 162.546, 726.500], ["M9", 168.796, 726.500], ["M9", 162.546, 814.500], ["M9", 168.796, 814.500], ["M9", 162.546, 818.500], ["M9", 168.796, 818.500], ["M9", 162.546, 822.500], ["M9", 168.796, 822.500], ["M9", 162.546, 826.500], ["M9", 168.796, 826.500], ["M9", 212.546, 64.500], ["M9", 218.796, 64.500], ["M9", 212.546, 68.500], ["M9", 218.796, 68.500], ["M9", 212.546, 72.500], ["M9", 218.796, 72.500], ["M9", 212.546, 76.500], ["M9", 218.796, 76.500], ["M9", 212.546, 164.500], ["M9", 218.796, 164.500], ["M9", 212.546, 168.500], ["M9", 218.796, 168.500], ["M9", 212.546, 172.500], ["M9", 218.796, 172.500], ["M9", 212.546, 176.500], ["M9", 218.796, 176.500], ["M9", 212.546, 264.500], ["M9", 218.796, 264.500], ["M9", 212.546, 268.500], ["M9", 218.796, 268.500], ["M9", 212.546, 272.500], ["M9", 218.796, 272.500], ["M9", 212.546, 276.500], ["M9", 218.796, 276.500], ["M9", 212.546, 364.500], ["M9", 218.796, 364.500], ["M9", 212.546, 368.500], ["M9", 218.796, 368.500], ["M9", 212.546, 372.500], ["M9", 218.796, 372.500], ["M9", 212.546, 376.500], ["M9", 218.796, 376.500], ["M9", 212.546, 464.500], ["M9", 218.796, 464.500], ["M9", 212.546, 468.500], ["M9", 218.796, 468.500], ["M9", 212.546, 472.500], ["M9", 218.796, 472.500], ["M9", 212.546, 476.500], ["M9", 218.796, 476.500], ["M9", 212.546, 564.500], ["M9", 218.796, 564.500], ["M9", 212.546, 568.500], ["M9", 218.796, 568.500], ["M9", 212.546, 572.500], ["M9", 218.796, 572.500], ["M9", 212.546, 576.500], ["M9", 218.796, 576.500], ["M9", 212.546, 664.500], ["M9", 218.796, 664.500], ["M9", 212.546, 668.500], ["M9", 218.796, 668.500], ["M9", 212.546, 672.500], ["M9", 218.796, 672.500], ["M9", 212.546, 676.500], ["M9", 218.796, 676.500], ["M9", 212.546, 764.500], ["M9", 218.796, 764.500], ["M9", 212.546, 768.500], ["M9", 218.796, 768.500], ["M9", 212.546, 772.500], ["M9", 218.796, 772.500], ["M9", 212.546, 776.500], ["M9", 218.796, 776.500], ["M9", 212.546, 864.500], ["M9", 218.796, 864.500], ["M9", 212.546, 868.500], ["M9", 218.796, 868.500], ["M9", 212.546, 872.500], ["M9", 218.796, 872.500], ["M9", 212.546, 876.500], ["M9", 218.796, 876.500]]
