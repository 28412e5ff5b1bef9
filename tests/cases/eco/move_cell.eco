# Frozen check case: _28130_ two sites to the right, swapped with the two-site fill cell beside it
release base
components 66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9

move _28130_ 530400 1326780 FS
move FILLER_255_353 529440 1326780 FS
