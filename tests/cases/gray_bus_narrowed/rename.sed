s/u_even_buffer\.u_sync_write_pointer\.stage1\[5\]/u_even_buffer.u_sync_write_pointer.spare[5]/g
s/u_even_buffer\\\.u_sync_write_pointer\\\.stage1\\\[5\\\]/u_even_buffer\\.u_sync_write_pointer\\.spare\\[5\\]/g
