# Frozen check case: _28712_ two sites to the right, swapped with the two-site fill cell beside it
release base
components 66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9

move _28712_ 1189440 1334340 FS
move FILLER_257_1726 1188480 1334340 FS
