2s/\t[^\t]*$/\tnone/
