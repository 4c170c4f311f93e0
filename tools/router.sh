#!/bin/sh
# Router in batch

command -v /usr/local/bin/laypnr >/dev/null 2>&1 || { echo "router not found"; exit 127; }
exec /usr/local/bin/laypnr -no_splash -threads "${THREADS:-4}" -exit "$@"
