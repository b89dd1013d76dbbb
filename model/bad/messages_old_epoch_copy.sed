# model: lrc_messages
# expect: vote holds a copy of another address
s/^    if e\.current then$/    if e.current | entries[e.tag].state = RETRY_WAIT then/
