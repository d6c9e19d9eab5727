# Bad input of the timed scan shift: the run printed every shift line and SHIFT END, then exited with an error
s/^0$/1/
