# Bad input of flat timing's setup groups: the partition SDC loses its window output group
/^set window_outputs /d
