# Frozen check case: _25469_ two sites to the right, swapped with the two-site fill cell beside it
release base
components 4d7741d5533e77feefb516e684ef7dfcf6291156d49b5ffdec5b2436fd041700

move _25469_ 1380000 1330560 FN
move FILLER_256_2123 1379040 1330560 N
