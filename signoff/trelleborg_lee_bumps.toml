# written by flow/top/bump_sources.py from build/pnr/trelleborg_lee/bumps.csv and build/pnr/trelleborg_lee/grid.def: the feed points under the bumps
[power]
sources.VDD = [["M9", 14.671, 14.500], ["M9", 20.921, 14.500], ["M9", 14.671, 18.500], ["M9", 20.921, 18.500], ["M9", 14.671, 22.500], ["M9", 20.921, 22.500], ["M9", 14.671, 26.500], ["M9", 20.921, 26.500], ["M9", 14.671, 114.500], ["M9", 20.921, 114.500], ["M9", 14.671, 118.500], ["M9", 20.921, 118.500], ["M9", 14.671, 122.500], ["M9", 20.921, 122.500], ["M9", 14.671, 126.500], ["M9", 20.921, 126.500], ["M9", 14.671, 214.500], ["M9", 20.921, 214.500], ["M9", 14.671, 218.500], ["M9", 20.921, 218.500], ["M9", 14.671, 222.500], ["M9", 20.921, 222.500], ["M9", 14.671, 226.500], ["M9", 20.921, 226.500], ["M9", 14.671, 314.500], ["M9", 20.921, 314.500], ["M9", 14.671, 318.500], ["M9", 20.921, 318.500], ["M9", 14.671, 322.500], ["M9", 20.921, 322.500], ["M9", 14.671, 326.500], ["M9", 20.921, 326.500], ["M9", 14.671, 414.500], ["M9", 20.921, 414.500], ["M9", 14.671, 418.500], ["M9", 20.921, 418.500], ["M9", 14.671, 422.500], ["M9", 20.921, 422.500], ["M9", 14.671, 426.500], ["M9", 20.921, 426.500], ["M9", 14.671, 514.500], ["M9", 20.921, 514.500], ["M9", 14.671, 518.500], ["M9", 20.921, 518.500], ["M9", 14.671, 522.500], ["M9", 20.921, 522.500], ["M9", 14.671, 526.500], ["M9", 20.921, 526.500], ["M9", 14.671, 614.500], ["M9", 20.921, 614.500], ["M9", 14.671, 618.500], ["M9", 20.921, 618.500], ["M9", 14.671, 622.500], ["M9", 20.921, 622.500], ["M9", 14.671, 626.500], ["M9", 20.921, 626.500], ["M9", 14.671, 714.500], ["M9", 20.921, 714.500], ["M9", 14.671, 718.500], ["M9", 20.921, 718.500], ["M9", 14.671, 722.500], ["M9", 20.921, 722.500], ["M9", 14.671, 726.500], ["M9", 20.921, 726.500], ["M9", 14.671, 814.500], ["M9", 20.921, 814.500], ["M9", 14.671, 818.500], ["M9", 20.921, 818.500], ["M9", 14.671, 822.500], ["M9", 20.921, 822.500], ["M9", 14.671, 826.500], ["M9", 20.921, 826.500], ["M9", 64.671, 64.500], ["M9", 70.921, 64.500], ["M9", 64.671, 68.500], ["M9", 70.921, 68.500], ["M9", 64.671, 72.500], ["M9", 70.921, 72.500], ["M9", 64.671, 76.500], ["M9", 70.921, 76.500], ["M9", 64.671, 164.500], ["M9", 70.921, 164.500], ["M9", 64.671, 168.500], ["M9", 70.921, 168.500], ["M9", 64.671, 172.500], ["M9", 70.921, 172.500], ["M9", 64.671, 176.500], ["M9", 70.921, 176.500], ["M9", 64.671, 264.500], ["M9", 70.921, 264.500], ["M9", 64.671, 268.500], ["M9", 70.921, 268.500], ["M9", 64.671, 272.500], ["M9", 70.921, 272.500], ["M9", 64.671, 276.500], ["M9", 70.921, 276.500], ["M9", 64.671, 364.500], ["M9", 70.921, 364.500], ["M9", 64.671, 368.500], ["M9", 70.921, 368.500], ["M9", 64.671, 372.500], ["M9", 70.921, 372.500], ["M9", 64.671, 376.500], ["M9", 70.921, 376.500], ["M9", 64.671, 464.500], ["M9", 70.921, 464.500], ["M9", 64.671, 468.500], ["M9", 70.921, 468.500], ["M9", 64.671, 472.500], ["M9", 70.921, 472.500], ["M9", 64.671, 476.500], ["M9", 70.921, 476.500], ["M9", 64.671, 564.500], ["M9", 70.921, 564.500], ["M9", 64.671, 568.500], ["M9", 70.921, 568.500], ["M9", 64.671, 572.500], ["M9", 70.921, 572.500], ["M9", 64.671, 576.500], ["M9", 70.921, 576.500], ["M9", 64.671, 664.500], ["M9", 70.921, 664.500], ["M9", 64.671, 668.500], ["M9", 70.921, 668.500], ["M9", 64.671, 672.500], ["M9", 70.921, 672.500], ["M9", 64.671, 676.500], ["M9", 70.921, 676.500], ["M9", 64.671, 764.500], ["M9", 70.921, 764.500], ["M9", 64.671, 768.500], ["M9", 70.921, 768.500], ["M9", 64.671, 772.500], ["M9", 70.921, 772.500], ["M9", 64.671, 776.500], ["M9", 70.921, 776.500], ["M9", 64.671, 864.500], ["M9", 70.921, 864.500], ["M9", 64.671, 868.500], ["M9", 70.921, 868.500], ["M9", 64.671, 872.500], ["M9", 70.921, 872.500], ["M9", 64.671, 876.500], ["M9", 70.921, 876.500], ["M9", 114.671, 14.500], ["M9", 120.921, 14.500], ["M9", 114.671, 18.500], ["M9", 120.921, 18.500], ["M9", 114.671, 22.500], ["M9", 120.921, 22.500], ["M9", 114.671, 26.500], ["M9", 120.921, 26.500], ["M9", 114.671, 114.500], ["M9", 120.921, 114.500], ["M9", 114.671, 118.500], ["M9", 120.921, 118.500], ["M9", 114.671, 122.500], ["M9", 120.921, 122.500], ["M9", 114.671, 126.500], ["M9", 120.921, 126.500], ["M9", 114.671, 214.500], ["M9", 120.921, 214.500], ["M9", 114.671, 218.500], ["M9", 120.921, 218.500], ["M9", 114.671, 222.500], ["M9", 120.921, 222.500], ["M9", 114.671, 226.500], ["M9", 120.921, 226.500], ["M9", 114.671, 314.500], ["M9", 120.921, 314.500], ["M9", 114.671, 318.500], ["M9", 120.921, 318.500], ["M9", 114.671, 322.500], ["M9", 120.921, 322.500], ["M9", 114.671, 326.500], ["M9", 120.921, 326.500], ["M9", 114.671, 414.500], ["M9", 120.921, 414.500], ["M9", 114.671, 418.500], ["M9", 120.921, 418.500], ["M9", 114.671, 422.500], ["M9", 120.921, 422.500], ["M9", 114.671, 426.500], ["M9", 120.921, 426.500], ["M9", 114.671, 514.500], ["M9", 120.921, 514.500], ["M9", 114.671, 518.500], ["M9", 120.921, 518.500], ["M9", 114.671, 522.500], ["M9", 120.921, 522.500], ["M9", 114.671, 526.500], ["M9", 120.921, 526.500], ["M9", 114.671, 614.500], ["M9", 120.921, 614.500], ["M9", 114.671, 618.500], ["M9", 120.921, 618.500], ["M9", 114.671, 622.500], ["M9", 120.921, 622.500], ["M9", 114.671, 626.500], ["M9", 120.921, 626.500], ["M9", 114.671, 714.500], ["M9", 120.921, 714.500], ["M9", 114.671, 718.500], ["M9", 120.921, 718.500], ["M9", 114.671, 722.500], ["M9", 120.921, 722.500], ["M9", 114.671, 726.500], ["M9", 120.921, 726.500], ["M9", 114.671, 814.500], ["M9", 120.921, 814.500], ["M9", 114.671, 818.500], ["M9", 120.921, 818.500], ["M9", 114.671, 822.500], ["M9", 120.921, 822.500], ["M9", 114.671, 826.500], ["M9", 120.921, 826.500], ["M9", 164.671, 64.500], ["M9", 170.921, 64.500], ["M9", 164.671, 68.500], ["M9", 170.921, 68.500], ["M9", 164.671, 72.500], ["M9", 170.921, 72.500], ["M9", 164.671, 76.500], ["M9", 170.921, 76.500], ["M9", 164.671, 164.500], ["M9", 170.921, 164.500], ["M9", 164.671, 168.500], ["M9", 170.921, 168.500], ["M9", 164.671, 172.500], ["M9", 170.921, 172.500], ["M9", 164.671, 176.500], ["M9", 170.921, 176.500], ["M9", 164.671, 264.500], ["M9", 170.921, 264.500], ["M9", 164.671, 268.500], ["M9", 170.921, 268.500], ["M9", 164.671, 272.500], ["M9", 170.921, 272.500], ["M9", 164.671, 276.500], ["M9", 170.921, 276.500], ["M9", 164.671, 364.500], ["M9", 170.921, 364.500], ["M9", 164.671, 368.500], ["M9", 170.921, 368.500], ["M9", 164.671, 372.500], ["M9", 170.921, 372.500], ["M9", 164.671, 376.500], ["M9", 170.921, 376.500], ["M9", 164.671, 464.500], ["M9", 170.921, 464.500], ["M9", 164.671, 468.500], ["M9", 170.921, 468.500], ["M9", 164.671, 472.500], ["M9", 170.921, 472.500], ["M9", 164.671, 476.500], ["M9", 170.921, 476.500], ["M9", 164.671, 564.500], ["M9", 170.921, 564.500], ["M9", 164.671, 568.500], ["M9", 170.921, 568.500], ["M9", 164.671, 572.500], ["M9", 170.921, 572.500], ["M9", 164.671, 576.500], ["M9", 170.921, 576.500], ["M9", 164.671, 664.500], ["M9", 170.921, 664.500], ["M9", 164.671, 668.500], ["M9", 170.921, 668.500], ["M9", 164.671, 672.500], ["M9", 170.921, 672.500], ["M9", 164.671, 676.500], ["M9", 170.921, 676.500], ["M9", 164.671, 764.500], ["M9", 170.921, 764.500], ["M9", 164.671, 768.500], ["M9", 170.921, 768.500], ["M9", 164.671, 772.500], ["M9", 170.921, 772.500], ["M9", 164.671, 776.500], ["M9", 170.921, 776.500], ["M9", 164.671, 864.500], ["M9", 170.921, 864.500], ["M9", 164.671, 868.500], ["M9", 170.921, 868.500], ["M9", 164.671, 872.500], ["M9", 170.921, 872.500], ["M9", 164.671, 876.500], ["M9", 170.921, 876.500], ["M9", 214.671, 14.500], ["M9", 220.921, 14.500], ["M9", 214.671, 18.500], ["M9", 220.921, 18.500], ["M9", 214.671, 22.500], ["M9", 220.921, 22.500], ["M9", 214.671, 26.500], ["M9", 220.921, 26.500], ["M9", 214.671, 114.500], ["M9", 220.921, 114.500], ["M9", 214.671, 118.500], ["M9", 220.921, 118.500], ["M9", 214.671, 122.500], ["M9", 220.921, 122.500], ["M9", 214.671, 126.500], ["M9", 220.921, 126.500], ["M9", 214.671, 214.500], ["M9", 220.921, 214.500], ["M9", 214.671, 218.500], ["M9", 220.921, 218.500], ["M9", 214.671, 222.500], ["M9", 220.921, 222.500], ["M9", 214.671, 226.500], ["M9", 220.921, 226.500], ["M9", 214.671, 314.500], ["M9", 220.921, 314.500], ["M9", 214.671, 318.500], ["M9", 220.921, 318.500], ["M9", 214.671, 322.500], ["M9", 220.921, 322.500], ["M9", 214.671, 326.500], ["M9", 220.921, 326.500], ["M9", 214.671, 414.500], ["M9", 220.921, 414.500], ["M9", 214.671, 418.500], ["M9", 220.921, 418.500], ["M9", 214.671, 422.500], ["M9", 220.921, 422.500], ["M9", 214.671, 426.500], ["M9", 220.921, 426.500], ["M9", 214.671, 514.500], ["M9", 220.921, 514.500], ["M9", 214.671, 518.500], ["M9", 220.921, 518.500], ["M9", 214.671, 522.500], ["M9", 220.921, 522.500], ["M9", 214.671, 526.500], ["M9", 220.921, 526.500], ["M9", 214.671, 614.500], ["M9", 220.921, 614.500], ["M9", 214.671, 618.500], ["M9", 220.921, 618.500], ["M9", 214.671, 622.500], ["M9", 220.921, 622.500], ["M9", 214.671, 626.500], ["M9", 220.921, 626.500], ["M9", 214.671, 714.500], ["M9", 220.921, 714.500], ["M9", 214.671, 718.500], ["M9", 220.921, 718.500], ["M9", 214.671, 722.500], ["M9", 220.921, 722.500], ["M9", 214.671, 726.500], ["M9", 220.921, 726.500], ["M9", 214.671, 814.500], ["M9", 220.921, 814.500], ["M9", 214.671, 818.500], ["M9", 220.921, 818.500], ["M9", 214.671, 822.500], ["M9", 220.921, 822.500], ["M9", 214.671, 826.500], ["M9", 220.921, 826.500]]
sources.VSS = [["M9", 11.546, 64.500], ["M9", 17.796, 64.500], ["M9", 24.046, 64.500], ["M9", 11.546, 68.500], ["M9", 17.796, 68.500], ["M9", 24.046, 68.500], ["M9", 11.546, 72.500], ["M9", 17.796, 72.500], ["M9", 24.046, 72.500], ["M9", 11.546, 76.500], ["M9", 17.796, 76.500], ["M9", 24.046, 76.500], ["M9", 11.546, 164.500], ["M9", 17.796, 164.500], ["M9", 24.046, 164.500], ["M9", 11.546, 168.500], ["M9", 17.796, 168.500], ["M9", 24.046, 168.500], ["M9", 11.546, 172.500], ["M9", 17.796, 172.500], ["M9", 24.046, 172.500], ["M9", 11.546, 176.500], ["M9", 17.796, 176.500], ["M9", 24.046, 176.500], ["M9", 11.546, 264.500], ["M9", 17.796, 264.500], ["M9", 24.046, 264.500], ["M9", 11.546, 268.500], ["M9", 17.796, 268.500], ["M9", 24.046, 268.500], ["M9", 11.546, 272.500], ["M9", 17.796, 272.500], ["M9", 24.046, 272.500], ["M9", 11.546, 276.500], ["M9", 17.796, 276.500], ["M9", 24.046, 276.500], ["M9", 11.546, 364.500], ["M9", 17.796, 364.500], ["M9", 24.046, 364.500], ["M9", 11.546, 368.500], ["M9", 17.796, 368.500], ["M9", 24.046, 368.500], ["M9", 11.546, 372.500], ["M9", 17.796, 372.500], ["M9", 24.046, 372.500], ["M9", 11.546, 376.500], ["M9", 17.796, 376.500], ["M9", 24.046, 376.500], ["M9", 11.546, 464.500], ["M9", 17.796, 464.500], ["M9", 24.046, 464.500], ["M9", 11.546, 468.500], ["M9", 17.796, 468.500], ["M9", 24.046, 468.500], ["M9", 11.546, 472.500], ["M9", 17.796, 472.500], ["M9", 24.046, 472.500], ["M9", 11.546, 476.500], ["M9", 17.796, 476.500], ["M9", 24.046, 476.500], ["M9", 11.546, 564.500], ["M9", 17.796, 564.500], ["M9", 24.046, 564.500], ["M9", 11.546, 568.500], ["M9", 17.796, 568.500], ["M9", 24.046, 568.500], ["M9", 11.546, 572.500], ["M9", 17.796, 572.500], ["M9", 24.046, 572.500], ["M9", 11.546, 576.500], ["M9", 17.796, 576.500], ["M9", 24.046, 576.500], ["M9", 11.546, 664.500], ["M9", 17.796, 664.500], ["M9", 24.046, 664.500], ["M9", 11.546, 668.500], ["M9", 17.796, 668.500], ["M9", 24.046, 668.500], ["M9", 11.546, 672.500], ["M9", 17.796, 672.500], ["M9", 24.046, 672.500], ["M9", 11.546, 676.500], ["M9", 17.796, 676.500], ["M9", 24.046, 676.500], ["M9", 11.546, 764.500], ["M9", 17.796, 764.500], ["M9", 24.046, 764.500], ["M9", 11.546, 768.500], ["M9", 17.796, 768.500], ["M9", 24.046, 768.500], ["M9", 11.546, 772.500], ["M9", 17.796, 772.500], ["M9", 24.046, 772.500], ["M9", 11.546, 776.500], ["M9", 17.796, 776.500], ["M9", 24.046, 776.500], ["M9", 11.546, 864.500], ["M9", 17.796, 864.500], ["M9", 24.046, 864.500], ["M9", 11.546, 868.500], ["M9", 17.796, 868.500], ["M9", 24.046, 868.500], ["M9", 11.546, 872.500], ["M9", 17.796, 872.500], ["M9", 24.046, 872.500], ["M9", 11.546, 876.500], ["M9", 17.796, 876.500], ["M9", 24.046, 876.500], ["M9", 61.546, 14.500], ["M9", 67.796, 14.500], ["M9", 74.046, 14.500], ["M9", 61.546, 18.500], ["M9", 67.796, 18.500], ["M9", 74.046, 18.500], ["M9", 61.546, 22.500], ["M9", 67.796, 22.500], ["M9", 74.046, 22.500], ["M9", 61.546, 26.500], ["M9", 67.796, 26.500], ["M9", 74.046, 26.500], ["M9", 61.546, 114.500], ["M9", 67.796, 114.500], ["M9", 74.046, 114.500], ["M9", 61.546, 118.500], ["M9", 67.796, 118.500], ["M9", 74.046, 118.500], ["M9", 61.546, 122.500], ["M9", 67.796, 122.500], ["M9", 74.046, 122.500], ["M9", 61.546, 126.500], ["M9", 67.796, 126.500], ["M9", 74.046, 126.500], ["M9", 61.546, 214.500], ["M9", 67.796, 214.500], ["M9", 74.046, 214.500], ["M9", 61.546, 218.500], ["M9", 67.796, 218.500], ["M9", 74.046, 218.500], ["M9", 61.546, 222.500], ["M9", 67.796, 222.500], ["M9", 74.046, 222.500], ["M9", 61.546, 226.500], ["M9", 67.796, 226.500], ["M9", 74.046, 226.500], ["M9", 61.546, 314.500], ["M9", 67.796, 314.500], ["M9", 74.046, 314.500], ["M9", 61.546, 318.500], ["M9", 67.796, 318.500], ["M9", 74.046, 318.500], ["M9", 61.546, 322.500], ["M9", 67.796, 322.500], ["M9", 74.046, 322.500], ["M9", 61.546, 326.500], ["M9", 67.796, 326.500], ["M9", 74.046, 326.500], ["M9", 61.546, 414.500], ["M9", 67.796, 414.500], ["M9", 74.046, 414.500], ["M9", 61.546, 418.500], ["M9", 67.796, 418.500], ["M9", 74.046, 418.500], ["M9", 61.546, 422.500], ["M9", 67.796, 422.500], ["M9", 74.046, 422.500], ["M9", 61.546, 426.500], ["M9", 67.796, 426.500], ["M9", 74.046, 426.500], ["M9", 61.546, 514.500], ["M9", 67.796, 514.500], ["M9", 74.046, 514.500], ["M9", 61.546, 518.500], ["M9", 67.796, 518.500], ["M9", 74.046, 518.500], ["M9", 61.546, 522.500], ["M9", 67.796, 522.500], ["M9", 74.046, 522.500], ["M9", 61.546, 526.500], ["M9", 67.796, 526.500], ["M9", 74.046, 526.500], ["M9", 61.546, 614.500], ["M9", 67.796, 614.500], ["M9", 74.046, 614.500], ["M9", 61.546, 618.500], ["M9", 67.796, 618.500], ["M9", 74.046, 618.500], ["M9", 61.546, 622.500], ["M9", 67.796, 622.500], ["M9", 74.046, 622.500], ["M9", 61.546, 626.500], ["M9", 67.796, 626.500], ["M9", 74.046, 626.500], ["M9", 61.546, 714.500], ["M9", 67.796, 714.500], ["M9", 74.046, 714.500], ["M9", 61.546, 718.500], ["M9", 67.796, 718.500], ["M9", 74.046, 718.500], ["M9", 61.546, 722.500], ["M9", 67.796, 722.500], ["M9", 74.046, 722.500], ["M9", 61.546, 726.500], ["M9", 67.796, 726.500], ["M9", 74.046, 726.500], ["M9", 61.546, 814.500], ["M9", 67.796, 814.500], ["M9", 74.046, 814.500], ["M9", 61.546, 818.500], ["M9", 67.796, 818.500], ["M9", 74.046, 818.500], ["M9", 61.546, 822.500], ["M9", 67.796, 822.500], ["M9", 74.046, 822.500], ["M9", 61.546, 826.500], ["M9", 67.796, 826.500], ["M9", 74.046, 826.500], ["M9", 111.546, 64.500], ["M9", 117.796, 64.500], ["M9", 124.046, 64.500], ["M9", 111.546, 68.500], ["M9", 117.796, 68.500], ["M9", 124.046, 68.500], ["M9", 111.546, 72.500], ["M9", 117.796, 72.500], ["M9", 124.046, 72.500], ["M9", 111.546, 76.500], ["M9", 117.796, 76.500], ["M9", 124.046, 76.500], ["M9", 111.546, 164.500], ["M9", 117.796, 164.500], ["M9", 124.046, 164.500], ["M9", 111.546, 168.500], ["M9", 117.796, 168.500], ["M9", 124.046, 168.500], ["M9", 111.546, 172.500], ["M9", 117.796, 172.500], ["M9", 124.046, 172.500], ["M9", 111.546, 176.500], ["M9", 117.796, 176.500], ["M9", 124.046, 176.500], ["M9", 111.546, 264.500], ["M9", 117.796, 264.500], ["M9", 124.046, 264.500], ["M9", 111.546, 268.500], ["M9", 117.796, 268.500], ["M9", 124.046, 268.500], ["M9", 111.546, 272.500], ["M9", 117.796, 272.500], ["M9", 124.046, 272.500], ["M9", 111.546, 276.500], ["M9", 117.796, 276.500], ["M9", 124.046, 276.500], ["M9", 111.546, 364.500], ["M9", 117.796, 364.500], ["M9", 124.046, 364.500], ["M9", 111.546, 368.500], ["M9", 117.796, 368.500], ["M9", 124.046, 368.500], ["M9", 111.546, 372.500], ["M9", 117.796, 372.500], ["M9", 124.046, 372.500], ["M9", 111.546, 376.500], ["M9", 117.796, 376.500], ["M9", 124.046, 376.500], ["M9", 111.546, 464.500], ["M9", 117.796, 464.500], ["M9", 124.046, 464.500], ["M9", 111.546, 468.500], ["M9", 117.796, 468.500], ["M9", 124.046, 468.500], ["M9", 111.546, 472.500], ["M9", 117.796, 472.500], ["M9", 124.046, 472.500], ["M9", 111.546, 476.500], ["M9", 117.796, 476.500], ["M9", 124.046, 476.500], ["M9", 111.546, 564.500], ["M9", 117.796, 564.500], ["M9", 124.046, 564.500], ["M9", 111.546, 568.500], ["M9", 117.796, 568.500], ["M9", 124.046, 568.500], ["M9", 111.546, 572.500], ["M9", 117.796, 572.500], ["M9", 124.046, 572.500], ["M9", 111.546, 576.500], ["M9", 117.796, 576.500], ["M9", 124.046, 576.500], ["M9", 111.546, 664.500], ["M9", 117.796, 664.500], ["M9", 124.046, 664.500], ["M9", 111.546, 668.500], ["M9", 117.796, 668.500], ["M9", 124.046, 668.500], ["M9", 111.546, 672.500], ["M9", 117.796, 672.500], ["M9", 124.046, 672.500], ["M9", 111.546, 676.500], ["M9", 117.796, 676.500], ["M9", 124.046, 676.500], ["M9", 111.546, 764.500], ["M9", 117.796, 764.500], ["M9", 124.046, 764.500], ["M9", 111.546, 768.500], ["M9", 117.796, 768.500], ["M9", 124.046, 768.500], ["M9", 111.546, 772.500], ["M9", 117.796, 772.500], ["M9", 124.046, 772.500], ["M9", 111.546, 776.500], ["M9", 117.796, 776.500], ["M9", 124.046, 776.500], ["M9", 111.546, 864.500], ["M9", 117.796, 864.500], ["M9", 124.046, 864.500], ["M9", 111.546, 868.500], ["M9", 117.796, 868.500], ["M9", 124.046, 868.500], ["M9", 111.546, 872.500], ["M9", 117.796, 872.500], ["M9", 124.046, 872.500], ["M9", 111.546, 876.500], ["M9", 117.796, 876.500], ["M9", 124.046, 876.500], ["M9", 161.546, 14.500], ["M9", 167.796, 14.500], ["M9", 174.046, 14.500], ["M9", 161.546, 18.500], ["M9", 167.796, 18.500], ["M9", 174.046, 18.500], ["M9", 161.546, 22.500], ["M9", 167.796, 22.500], ["M9", 174.046, 22.500], ["M9", 161.546, 26.500], ["M9", 167.796, 26.500], ["M9", 174.046, 26.500], ["M9", 161.546, 114.500], ["M9", 167.796, 114.500], ["M9", 174.046, 114.500], ["M9", 161.546, 118.500], ["M9", 167.796, 118.500], ["M9", 174.046, 118.500], ["M9", 161.546, 122.500], ["M9", 167.796, 122.500], ["M9", 174.046, 122.500], ["M9", 161.546, 126.500], ["M9", 167.796, 126.500], ["M9", 174.046, 126.500], ["M9", 161.546, 214.500], ["M9", 167.796, 214.500], ["M9", 174.046, 214.500], ["M9", 161.546, 218.500], ["M9", 167.796, 218.500], ["M9", 174.046, 218.500], ["M9", 161.546, 222.500], ["M9", 167.796, 222.500], ["M9", 174.046, 222.500], ["M9", 161.546, 226.500], ["M9", 167.796, 226.500], ["M9", 174.046, 226.500], ["M9", 161.546, 314.500], ["M9", 167.796, 314.500], ["M9", 174.046, 314.500], ["M9", 161.546, 318.500], ["M9", 167.796, 318.500], ["M9", 174.046, 318.500], ["M9", 161.546, 322.500], ["M9", 167.796, 322.500], ["M9", 174.046, 322.500], ["M9", 161.546, 326.500], ["M9", 167.796, 326.500], ["M9", 174.046, 326.500], ["M9", 161.546, 414.500], ["M9", 167.796, 414.500], ["M9", 174.046, 414.500], ["M9", 161.546, 418.500], ["M9", 167.796, 418.500], ["M9", 174.046, 418.500], ["M9", 161.546, 422.500], ["M9", 167.796, 422.500], ["M9", 174.046, 422.500], ["M9", 161.546, 426.500], ["M9", 167.796, 426.500], ["M9", 174.046, 426.500], ["M9", 161.546, 514.500], ["M9", 167.796, 514.500], ["M9", 174.046, 514.500], ["M9", 161.546, 518.500], ["M9", 167.796, 518.500], ["M9", 174.046, 518.500], ["M9", 161.546, 522.500], ["M9", 167.796, 522.500], ["M9", 174.046, 522.500], ["M9", 161.546, 526.500], ["M9", 167.796, 526.500], ["M9", 174.046, 526.500], ["M9", 161.546, 614.500], ["M9", 167.796, 614.500], ["M9", 174.046, 614.500], ["M9", 161.546, 618.500], ["M9", 167.796, 618.500], ["M9", 174.046, 618.500], ["M9", 161.546, 622.500], ["M9", 167.796, 622.500], ["M9", 174.046, 622.500], ["M9", 161.546, 626.500], ["M9", 167.796, 626.500], ["M9", 174.046, 626.500], ["M9", 161.546, 714.500], ["M9", 167.796, 714.500], ["M9", 174.046, 714.500], ["M9", 161.546, 718.500], ["M9", 167.796, 718.500], ["M9", 174.046, 718.500], ["M9", 161.546, 722.500], ["M9", 167.796, 722.500], ["M9", 174.046, 722.500], ["M9", 161.546, 726.500], ["M9", 167.796, 726.500], ["M9", 174.046, 726.500], ["M9", 161.546, 814.500], ["M9", 167.796, 814.500], ["M9", 174.046, 814.500], ["M9", 161.546, 818.500], ["M9", 167.796, 818.500], ["M9", 174.046, 818.500], ["M9", 161.546, 822.500], ["M9", 167.796, 822.500], ["M9", 174.046, 822.500], ["M9", 161.546, 826.500], ["M9", 167.796, 826.500], ["M9", 174.046, 826.500], ["M9", 211.546, 64.500], ["M9", 217.796, 64.500], ["M9", 224.046, 64.500], ["M9", 211.546, 68.500], ["M9", 217.796, 68.500], ["M9", 224.046, 68.500], ["M9", 211.546, 72.500], ["M9", 217.796, 72.500], ["M9", 224.046, 72.500], ["M9", 211.546, 76.500], ["M9", 217.796, 76.500], ["M9", 224.046, 76.500], ["M9", 211.546, 164.500], ["M9", 217.796, 164.500], ["M9", 224.046, 164.500], ["M9", 211.546, 168.500], ["M9", 217.796, 168.500], ["M9", 224.046, 168.500], ["M9", 211.546, 172.500], ["M9", 217.796, 172.500], ["M9", 224.046, 172.500], ["M9", 211.546, 176.500], ["M9", 217.796, 176.500], ["M9", 224.046, 176.500], ["M9", 211.546, 264.500], ["M9", 217.796, 264.500], ["M9", 224.046, 264.500], ["M9", 211.546, 268.500], ["M9", 217.796, 268.500], ["M9", 224.046, 268.500], ["M9", 211.546, 272.500], ["M9", 217.796, 272.500], ["M9", 224.046, 272.500], ["M9", 211.546, 276.500], ["M9", 217.796, 276.500], ["M9", 224.046, 276.500], ["M9", 211.546, 364.500], ["M9", 217.796, 364.500], ["M9", 224.046, 364.500], ["M9", 211.546, 368.500], ["M9", 217.796, 368.500], ["M9", 224.046, 368.500], ["M9", 211.546, 372.500], ["M9", 217.796, 372.500], ["M9", 224.046, 372.500], ["M9", 211.546, 376.500], ["M9", 217.796, 376.500], ["M9", 224.046, 376.500], ["M9", 211.546, 464.500], ["M9", 217.796, 464.500], ["M9", 224.046, 464.500], ["M9", 211.546, 468.500], ["M9", 217.796, 468.500], ["M9", 224.046, 468.500], ["M9", 211.546, 472.500], ["M9", 217.796, 472.500], ["M9", 224.046, 472.500], ["M9", 211.546, 476.500], ["M9", 217.796, 476.500], ["M9", 224.046, 476.500], ["M9", 211.546, 564.500], ["M9", 217.796, 564.500], ["M9", 224.046, 564.500], ["M9", 211.546, 568.500], ["M9", 217.796, 568.500], ["M9", 224.046, 568.500], ["M9", 211.546, 572.500], ["M9", 217.796, 572.500], ["M9", 224.046, 572.500], ["M9", 211.546, 576.500], ["M9", 217.796, 576.500], ["M9", 224.046, 576.500], ["M9", 211.546, 664.500], ["M9", 217.796, 664.500], ["M9", 224.046, 664.500], ["M9", 211.546, 668.500], ["M9", 217.796, 668.500], ["M9", 224.046, 668.500], ["M9", 211.546, 672.500], ["M9", 217.796, 672.500], ["M9", 224.046, 672.500], ["M9", 211.546, 676.500], ["M9", 217.796, 676.500], ["M9", 224.046, 676.500], ["M9", 211.546, 764.500], ["M9", 217.796, 764.500], ["M9", 224.046, 764.500], ["M9", 211.546, 768.500], ["M9", 217.796, 768.500], ["M9", 224.046, 768.500], ["M9", 211.546, 772.500], ["M9", 217.796, 772.500], ["M9", 224.046, 772.500], ["M9", 211.546, 776.500], ["M9", 217.796, 776.500], ["M9", 224.046, 776.500], ["M9", 211.546, 864.500], ["M9", 217.796, 864.500], ["M9", 224.046, 864.500], ["M9", 211.546, 868.500], ["M9", 217.796, 868.500], ["M9", 224.046, 868.500], ["M9", 211.546, 872.500], ["M9", 217.796, 872.500], ["M9", 224.046, 872.500], ["M9", 211.546, 876.500], ["M9", 217.796, 876.500], ["M9", 224.046, 876.500]]
