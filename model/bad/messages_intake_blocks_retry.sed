# model: lrc_messages
# expect: loss of lockstep without a fault
s/^  return phase = RUN;$/  return phase = RUN \& intake;/
