# model: lrc_messages
# expect: liveness property "retry ends" violated
s/^  retry_accepted() & held\.valid & phys_count/  retry_accepted() \& held.valid \& free > 0 \& phys_count/
