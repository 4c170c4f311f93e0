/^COMPONENTS /a\
    hold0 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
