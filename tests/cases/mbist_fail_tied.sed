# Bad input of the MBIST fault runs: the partition's output buffer of mbist_fail[1] (slot 1 SRAM) reads 0
$!N
s/\.A([^)]*),\(\n *\.Y(mbist_fail\[1\]));\)/.A(1'b0),\1/
P
D
