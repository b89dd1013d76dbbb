# Failing lines of the ECO bench's lockstep run (+test=lockstep +seed=13) on the frozen release 1.3 RTL, written by the bench
BENCH FAIL 122126000 short valid run on channel B, slice logs: slice 0 reads SLICE_ECC 00020000 SLICE_VOTE 00030010 SLICE_LAST 00000f07, expected 00010000 0003000f 00005b3d unchanged, it logged the flushed READ of read 2055 (tag 7)
BENCH FAIL 122126000 short valid run on channel B, slice logs: slice 1 reads SLICE_ECC 00020000 SLICE_VOTE 00030010 SLICE_LAST 00006607, expected 00010000 0003000f 0000f93d unchanged, it logged the flushed READ of read 2055 (tag 7)
BENCH FAIL 122126000 short valid run on channel B, slice logs: slice 2 reads SLICE_ECC 00010001 SLICE_VOTE 00030011 SLICE_LAST 00008807, expected 00010000 00030010 00003fc9 unchanged, it logged the flushed READ of read 2055 (tag 7)
BENCH FAIL 122126000 short valid run on channel B, slice logs: slice 3 reads SLICE_ECC 00020000 SLICE_VOTE 00030010 SLICE_LAST 00001107, expected 00010000 0003000f 0000403d unchanged, it logged the flushed READ of read 2055 (tag 7)
BENCH NOTE 122126000 short valid run on channel B, slice logs: the flushed READ of read 2055 (tag 7) is logged in 4 of 4 slices
BENCH FAIL 123922000 1-cycle valid on channel B at phase 0: SLICE_ECC[0] reads 00030000 in the clk_core cycle 0 after the expected flush, expected 00020000
BENCH FAIL 123922000 1-cycle valid on channel B at phase 0: SLICE_ECC[3] reads 00030000 in the clk_core cycle 4 after the expected flush, expected 00020000
BENCH FAIL 123922000 1-cycle valid on channel B at phase 0: SLICE_VOTE[2] reads 00030012 in the clk_core cycle 8 after the expected flush, expected 00030011
BENCH FAIL 123922000 1-cycle valid on channel B at phase 0: SLICE_LAST[1] reads 00006c3f in the clk_core cycle 12 after the expected flush, expected 00006607
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_ECC[0] reads 00030000 after the case, expected 00020000 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_ECC[1] reads 00030000 after the case, expected 00020000 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_ECC[2] reads 00030001 after the case, expected 00020001 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_ECC[3] reads 00030001 after the case, expected 00020001 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_VOTE[0] reads 00030011 after the case, expected 00030010 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_VOTE[1] reads 00030011 after the case, expected 00030010 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_VOTE[2] reads 00030012 after the case, expected 00030011 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_VOTE[3] reads 00030011 after the case, expected 00030010 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_LAST[0] reads 0000e23f after the case, expected 00000f07 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_LAST[1] reads 00006c3f after the case, expected 00006607 (reads 2366 to 2371)
BENCH FAIL 132775000 1-cycle valid on channel B at phase 0: SLICE_LAST[2] reads 0000543f after the case, expected 00001f3e (reads 2366 to 2371)
BENCH FAIL 143164000 1-cycle valid on channel B at phase 2: SLICE_ECC[2] reads 00040002 in the clk_core cycle 1 after the expected flush, expected 00040001
BENCH FAIL 143164000 1-cycle valid on channel B at phase 2: SLICE_LAST[0] reads 0000474b in the clk_core cycle 5 after the expected flush, expected 0000e23f
BENCH FAIL 143164000 1-cycle valid on channel B at phase 2: SLICE_LAST[3] reads 0000ab4b in the clk_core cycle 9 after the expected flush, expected 0000224a
FIGURE flushed_log_changes 23
BENCH SUMMARY test=lockstep failures=22 released=2380 slverr=387 retries=5 resyncs=9
BENCH FAIL 22 failures
