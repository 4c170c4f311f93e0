# Arc from scan_en to scan_out[5], as the gate without its register would give
/^    pin("scan_out\[5\]") {$/a\
      timing() {\
        related_pin : "scan_en";\
        timing_type : combinational;\
        timing_sense : positive_unate;\
        cell_rise(scalar) { values("60"); }\
        cell_fall(scalar) { values("60"); }\
        rise_transition(scalar) { values("20"); }\
        fall_transition(scalar) { values("20"); }\
      }
