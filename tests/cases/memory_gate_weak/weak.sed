s/^\( *\)ICGx8DC_ASAP7_75t_L \(\\slice\[3\]\.u_accumulator\.bank\[3\]\.u_lag_memory\.u_write_gate\.u_icg \)/\1ICGx1_ASAP7_75t_L \2/
