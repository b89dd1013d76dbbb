# model: lrc_pipeline
# expect: SRAM word read before its first write
s/^    if beat\.valid & beat\.half = 1 then$/    if beat.valid \& beat.half = 0 then/
