/u_average\.memory\\\[1\\\]\.u_memory\.u_macro fakeram_256x128/ s/ + HALO [-0-9 ]*;/ ;/
