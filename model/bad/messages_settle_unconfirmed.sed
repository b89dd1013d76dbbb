# model: lrc_messages
# expect: OKAY burst with another address's data
s/^  return !entries\[release\]\.bad\[c\] & entries\[release\]\.bad\[1 - c\] & frame_count\[c\] = 0;$/  return !entries[release].bad[c] \& entries[release].bad[1 - c];/
