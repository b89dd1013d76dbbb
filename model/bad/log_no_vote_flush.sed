# model: lrc_log
# expect: a slice logs a decode of a short copy
s/^  VOTE_FLUSH: true;    /  VOTE_FLUSH: false;   /
