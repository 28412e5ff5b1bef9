# Frozen check case: _25469_ two sites to the right, swapped with the two-site fill cell beside it
release base
components 37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79

move _25469_ 1380000 1330560 FN
move FILLER_256_2123 1379040 1330560 N
