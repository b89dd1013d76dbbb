# model: lrc_log
# expect: beat left with data from an entry that no slice logs
s/^  POP_AT_RESYNC: true; /  POP_AT_RESYNC: false;/
