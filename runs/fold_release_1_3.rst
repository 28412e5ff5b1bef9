Release 1.3's fix folded into the RTL
=====================================

Release 1.3 made the read-back lost flag in metal, with its RTL, model and
case changes kept as patches beside the frozen sources (record *Read-back
lost fix*). Release 2.0 applies the RTL and model patches of commit
89edee0 to ``rtl/`` and ``model/`` as they were, with ``patch -p1`` and no
fuzz, sets VERSION to 0x0B00 in the RTL and the model, and writes the
cases again with ``model/make_cases.py`` (commit dd34817). The testbench
patch only pointed the bench at the patched cases, so the locked
testbench needs no change.

The cases of release 1.3, as its ``make fix-sources`` wrote them at commit
89edee0, are kept in ``tests/fixtures/release_1_3_cases``.
``scripts/compare_cases.py`` reads both folders section by section and
word by word. A word may differ only where a 16-bit field holds 0x0A52 in
the old word and 0x0B00 in the new one, and a case may grow only at the
end of a section, ahead of its last operation. The power virus is allowed
to change, since release 2.0 gives it per-strip pedestals (record *Power
virus for the banked delay lines*). ``make compare-cases`` writes the
cases into ``build/cases``, checks that they equal the committed ones, and
compares them with release 1.3's::

    --changed virus
  case              equal  version    other    added  verdict
  bist               1195        2        0        0  same but VERSION
  cmode              1218        0        0        0  same
  collide            2566        3        0        0  same but VERSION
  config              724       12        0        0  same but VERSION
  frames             1647        0        0        0  same
  overflow           2223        0        0        0  same
  refused             394        0        0        0  same
  resets             1416        4        0        0  same but VERSION
  token              2669        1        0        0  same but VERSION
  virus               360        0      103      512  changed, as given
  virus_parity   new case
  PASS: 10 of 10 cases as expected

The VERSION words are the expected read-back records of reads of
address 0x000 (``a520000ffff`` became ``b000000ffff``). No other word
differs, so the flag's rules, its fill and BIST exemption among them, are
release 1.3's (*Design review*, R35). In the virus 360 words are equal,
103 differ and 512 are added, mostly the pedestal writes ahead of its
window. ``virus_parity`` is release 1.3's virus under a new name, and
equals release 1.3's ``virus.hex`` byte for byte.

The comparison was seen to fail: with 0x0A51 given as the old VERSION,
the five cases that read VERSION fail (``make checks-refuse``). The ten
faults of the flag, rewritten against ``rtl/cfg_regs.sv`` and applied
without fuzz, each fail the bench in run release_2_0.
