/^inst /s/\./\//g
