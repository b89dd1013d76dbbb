# model: lrc_messages
# expect: OKAY burst with another address's data
/^  if run\[c\] != IDLE then return false; endif;$/d
