# model: lrc_pipeline
# expect: ID queue overflow
s/^  TRIM_IDS: true; /  TRIM_IDS: false;/
/^invariant "ID queue matches the read-ahead"/,/^$/d
