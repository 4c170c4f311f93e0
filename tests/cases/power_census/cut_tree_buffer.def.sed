0,/( clkbuf_[^ ]* A ) /s/( clkbuf_[^ ]* A ) //
