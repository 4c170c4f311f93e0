/^ *DFFHQx4_ASAP7_75t_L scan_out_register_5 /,/;/{
s/DFFHQx4_ASAP7_75t_L/DFFHQNx1_ASAP7_75t_L/
s/\.Q(/.QN(/
}
