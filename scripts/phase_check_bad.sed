s/^  assign core_first = core_toggle ^ core_seen;$/  assign core_first = ~(core_toggle ^ core_seen);/
