Release 1.1 change
==================

In release 1.1 the CRC-8 of an event covers the whole event except its own
field. It is taken over the header, the hit words and bits 39:8 of the
trailer, in that order, each word most significant bit first. An event
without hit words (NOT_FILLED, BUSY, FULL or HITS = 0) covers its header
and its trailer. The polynomial (0x07), the start value (0x00), no
reflection and no final inversion are kept from release 1.0, whose CRC
covered the header and the hit words only. The ID register reads
0x52444F02 in release 1.1 and 0x52444F01 in release 1.0, so that software
can tell the two rules apart.

The change is made on the routed top as a functional ECO. The sources of
release 1.0 in ``rtl/``, ``tb/`` and ``model/`` stay as they are, and the
change is kept as three patches that ``make eco-source`` applies to a
copy in ``build/eco/src``.

Patches
-------

===============  ==========================================================
Patch            Content
===============  ==========================================================
``rtl.patch``    the event packer's CRC, and the ID constant of the package
``model.patch``  the reference model: ``trailer_word`` takes the CRC of the
                 header and the hit words and continues it over the
                 trailer's bits 39:8 (``crc8_trailer``), events of
                 undefined crossings are checked by the same rule,
                 ``ID_VALUE`` is 0x52444F02, ``OCCUPANCY`` reads at most
                 1027 and exactly 1027 while the packer waits for room,
                 and the words expected for a watched event are kept
``tb.patch``     the testbench (event kinds, the waiting trailer and
                 header, ID), and the unit benches of the event packer,
                 the top's registers and the top
===============  ==========================================================

The model's change was written from the rule alone, apart from the RTL's,
and is checked against known answers computed outside the project's code
before any bench compares the two.

Known answers
-------------

``tests/cases/crc/known_answers.txt`` holds the answers as data, and
``crc_known_answers.sv`` computes them with the model's own functions:
``crc8`` over the check string, and ``header_word``, ``crc8`` and
``trailer_word`` for the event, as the scoreboard builds it. The model's
update takes 40-bit words, so the string is fed five bytes at a time after
zero bytes, which leave a CRC that starts at 0x00 unchanged.

=====================================  ==============
Answer                                 Value
=====================================  ==============
CRC-8 of the ASCII string "123456789"  0xF4
NOT_FILLED event, L1 ID 5, BCID 100:
header                                 0x8014190001
trailer, release 1.1                   0xC000000166
trailer, release 1.0                   0xC000000137
=====================================  ==============

Two wrong models must fail on the trailer alone, each with the value that
its rule gives: the model of release 1.0 (0x37), and the model of release
1.1 with ``zeroed_field.patch``, which runs the 40-bit update over the
trailer with its CRC field zero (0x35). The second reading would pass the
bench, the mutants and equivalence if the RTL and the model shared it,
which is why the answers come from outside.

Testbench
---------

Every event that reaches the serializer is checked by the model's
scoreboard, its CRC included, and is counted by kind. A run ends with a
line ``events by kind`` and fails if a kind that it must give was not
seen.

=========================  ==========================================  ==========
Kind                       Seen at the serializer as                   Run
=========================  ==========================================  ==========
with hits                  at least one hit word                       workload,
                                                                       sizes
without hits               HITS = 0, neither NOT_FILLED nor BUSY       sizes
truncated                  TRUNCATED                                   sizes
FULL                       FULL                                        stalls
NOT_FILLED                 NOT_FILLED                                  resets
BUSY                       BUSY                                        burst
trailer waited for room    a header as the last word of a full         stalls
                           derandomizer
header waited for room     a trailer as the last word of a full        stalls
                           derandomizer, and the next event as the
                           model expects it, word by word
=========================  ==========================================  ==========

Both waits are set up in the stalls run. With the serializer stopped the
derandomizer holds 1027 words (1024 in its memories and three at its
output). Events of two words then leave a header as the last word and its
trailer waiting for room. One event with a hit word ahead of them leaves a
trailer last, and the next header waits. The words of that event are
compared at the serializer with the words that the model expects.

In both steps STATUS is read at least 1024 cycles after the last accept
and the last transfer, and shows the packer busy with entries queued. The
model takes this as a packer that waits for room and expects
``OCCUPANCY`` to read 1027 until the next transfer. Elsewhere it allows up
to 1027. The 1024 cycles are a margin for events with few hit words and
are not derived from the packer's timing. A packer that is still busy
with room after them would make the model expect 1027 wrongly, which
fails the run and cannot hide a fault. The registers run reads ID as
0x52444F02.

Targets
-------

The targets are defined in ``eco_sim.mk``. The simulator is called
through the recipes of ``tools/``.

==========================  ===============================================
Target                      Action
==========================  ===============================================
``eco-source``              copies ``rtl/``, ``tb/`` and ``model/`` to
                            ``build/eco/src`` when a source, a patch or
                            ``design.json`` changes, applies the patches
                            with no fuzz, and writes
                            ``build/eco/src/design.json`` with the paths of
                            the copy
``eco-known-answers``       the known-answer test on the patched model
``eco-known-answers-bad``   the same test on the two wrong models, which
                            must fail on the trailer alone
``eco-bench``               sign-off's function groups on the patched RTL
                            and bench (``signoff/rdo_top_eco.toml``,
                            results in ``build/eco/function``); the groups
                            are set by ``ECO_BENCH_GROUPS``, for CI
                            ``lock,design,bench``
``eco-bench-bad``           the registers and sizes runs of each release's
                            bench on the other release's RTL, which must
                            fail on ID and on the trailers, the patched
                            unit benches on the RTL of release 1.0, which
                            must fail, the registers run held to the
                            kinds of the stalls run, which must fail on
                            FULL and on the two waits alone, and the
                            stalls run on a model whose ``OCCUPANCY``
                            stops at 1024
                            (``tests/cases/occupancy_bad``), which must
                            fail on the two reads of a full derandomizer
                            alone
``eco-units``               the patched unit benches on the patched RTL
==========================  ===============================================

Scratch files and logs of the simulator runs are written to
``build/eco/sim``.
