s/"clock_power_mw": \([0-9]\)/"clock_power_mw": 1\1/
