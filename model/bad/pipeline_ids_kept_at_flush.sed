# model: lrc_pipeline
# expect: ID queue out of step
s/^  TRIM_IDS: true; /  TRIM_IDS: false;/
/^invariant "ID queue matches the read-ahead"/,/^$/d
