# Frozen check case: _21685_ two sites to the right, swapped with the two-site fill cell beside it
release base
components dc64f01e88b65810df53b9c9812e9527a839413099fe005fde3b7cd84c98961c

move _21685_ 1094400 1349460 FS
move FILLER_261_1528 1093440 1349460 FS
