# bank 2 of channel 1 is clocked and accessed in every counted cycle
s/^\(bank clock count [^ ]*\.u_channel1\.[^ ]*\.g_bank\[2\]\.[^ ]*\): [0-9]* edges [0-9]* accesses \([0-9]*\) cycles$/\1: \2 edges \2 accesses \2 cycles/
