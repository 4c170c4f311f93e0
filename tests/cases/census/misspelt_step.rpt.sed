0,/library hold time/s/library hold time/library hold tme/
