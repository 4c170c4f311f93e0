# Bench cover points and sweeps
