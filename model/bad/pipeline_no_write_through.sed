# model: lrc_pipeline
# expect: SRAM word read before its first write
s/^  WRITE_THROUGH: true; /  WRITE_THROUGH: false;/
