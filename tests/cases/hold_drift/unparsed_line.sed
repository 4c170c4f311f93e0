0,/(MET)$/s/ (MET)$/ MET/
