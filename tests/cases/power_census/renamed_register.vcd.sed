/^\$var .* step \[/s/ step / stride /
