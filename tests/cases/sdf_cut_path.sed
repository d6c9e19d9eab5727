# Cuts the first path entry short after its first delay, as in a file written only in part
0,/(IOPATH /{/(IOPATH /s/::.*/::/}
