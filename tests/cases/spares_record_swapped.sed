# Bad input of the spare check with a record: on the example's DEF the inputs of spare_05_nor2 are
# swapped, so A and B are on each other's recorded nets
s/^\(    - _01405_ \)( spare_05_nor2 A )/\1( spare_05_nor2 B )/
s/^\(    - _01414_ \)( spare_05_nor2 B )/\1( spare_05_nor2 A )/
