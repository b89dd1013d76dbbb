# model: lrc_messages
# expect: loss of lockstep without a fault
s/^  e\.current := held\.epoch = epoch;$/  e.current := true;/
