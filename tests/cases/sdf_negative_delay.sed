# Bad input of the timed runs' annotation check: the fast rise delay of the first A to Y arc in the file is set to -0.25 ps, which the simulator clamps to 0
0,/(IOPATH A Y (/s/(IOPATH A Y ([0-9.]*::/(IOPATH A Y (-0.250::/
