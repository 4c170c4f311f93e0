0,/( hold[0-9]* Y ) /s/( hold[0-9]* Y ) //
