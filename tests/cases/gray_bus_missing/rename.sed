s/u_odd_buffer\.u_sync_read_pointer\./u_odd_buffer.u_sync_read_spare./g
s/u_odd_buffer\\\.u_sync_read_pointer\\\./u_odd_buffer\\.u_sync_read_spare\\./g
