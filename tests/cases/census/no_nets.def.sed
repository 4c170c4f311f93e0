/^NETS /,/^END NETS/d
