# model: lrc_pipeline
# expect: tag allocated with two owners
s/^  free_seen := TAGS - tracked;$/  free_seen := TAGS - tracked + ahead;/
