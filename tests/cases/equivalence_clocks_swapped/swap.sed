/^ *fakeregfile_128x64 \\slice\[0\]\.u_accumulator\.bank\[0\]\.u_lag_memory\.u_macro /,/^ *);/ {
  s/\.rclk(/.wclk(/
  t
  s/\.wclk(/.rclk(/
}
