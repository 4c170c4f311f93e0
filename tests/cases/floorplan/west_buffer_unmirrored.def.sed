/u_buffer\.g_panel\\\[0\\\]\.u_memory\.u_macro fakeram7_256x256/ s/ FN / N /
