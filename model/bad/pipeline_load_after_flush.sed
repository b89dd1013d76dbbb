# model: lrc_pipeline
# expect: retried copy written before the LOAD read the head
s/^  LOAD_AT_VERDICT: true; /  LOAD_AT_VERDICT: false;/
s/^    if !command\.valid & !stage1\.valid & !stage2\.valid then$/    if !command.valid \& !stage1.valid \& !stage2.valid \& arrived[0][release] \& arrived[1][release] then/
