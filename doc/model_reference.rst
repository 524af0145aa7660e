Reference model
===============

The reference model (``model/wlr_ref.py``) computes the bit-exact formats of
the interface specification: the SEC-DED check bits, the record CRC-16 and
header, the 640-bit record and its two rows, frames of data flits with their
trailer, the status and replay marker flits, and the range filter. It is plain
Python 3 with the standard library only, written from the specification and not
from the RTL. The RTL and the testbench are checked against the vectors that
it writes.

Functions
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - function
     - result
   * - ``hsiao_check(word)``
     - 8 check bits of a 64-bit word
   * - ``hsiao_decode(word, check)``
     - corrected word and check bits, with ``clean``, ``corrected`` or
       ``uncorrectable``
   * - ``crc16(line_address, data)``
     - CRC-16 of the 546-bit record message
   * - ``record(address, data, epoch)``
     - 640-bit record from a 40-bit byte address and 512-bit line
   * - ``record_rows(record)``
     - row 0 and row 1
   * - ``frame(records, first_sequence, epoch, generation)``
     - list of (kind, flit), data flits then the trailer
   * - ``restart_flit``, ``close_flit``, ``read_data_flit``, ``replay_marker``
     - (kind, flit) with its CRC-32
   * - ``in_range(ranges, line_address)``, ``line_outcome(...)``
     - range membership, and ``logged``, ``filtered`` or ``dropped``
   * - ``pack_cfg_range(ranges)``
     - the partition's ``cfg_range[275:0]``

The SEC-DED decoder has no RTL counterpart. It is there so that the self-test
can show that the column set corrects every single error and detects every
double error.

A line that arrives while the core is in reset is ``dropped`` whatever the
filter would say. The registers, the channel enables among them, are in reset
at that time, and such lines must still be counted in ``DROP_CORE``.

Self-test
---------

``python3 tests/test_ref.py`` runs in about a second and exits non-zero on any
failure. It checks the model against figures that do not come from the model:

- the CRC-16/CCITT-FALSE and CRC-32/BZIP2 check values of ASCII ``123456789``
  (0x29B1 and 0xFC891918), and random messages against ``binascii.crc_hqx``
  and a bit-reversed ``zlib.crc32``
- the Hsiao columns: 64 distinct, odd weight, none of weight one, and the
  column order (bit 0 is 0x07, bit 55 is 0xE0, bit 56 is 0x1F, bit 63 is 0x57)
- every single-bit error of a 72-bit codeword corrected and every double-bit
  error detected, on random words
- record fields at their bit positions, and address bits 5:0 ignored
- data flit counts of ceil(2.5 n) for n = 1 to 8, the records recovered from
  the flits, zero padding, trailer fields, and the trailer and status CRC-32
  recomputed with ``zlib``
- range boundaries, a range above bit 31, a disabled range and the
  ``cfg_range`` packing
- that ``tests/cases/`` matches a fresh run of the generator

Scope
-----

The model covers formats only. Retention, the ACK window, replay, notices,
generation counting, checkpoints and the order of requests are covered by the
Murphi models and the top testbench, and the model holds no state for them.
Sequence numbers, epochs and generations are taken as arguments and truncated
to their field widths.

Vector files
------------

``python3 model/gen_vectors.py`` writes the files below into ``tests/cases/``
(another directory can be given as its argument). The output depends only on a
fixed seed, so the files are committed and regenerated whenever the model
changes. Each file is read by ``$readmemh`` into a memory of one fixed width.
Its first line names the command that generated it and its second line gives
the layout of a word, most significant field first. Further ``//`` lines label
groups of cases.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - file
     - width
     - words
     - word
   * - ``hsiao.hex``
     - 72
     - 72
     - {word[63:0], check[7:0]}. All zero, all ones, alternating, walking one
       from bit 0, random
   * - ``crc16.hex``
     - 564
     - 74
     - {2'b0, line_address[33:0], data[511:0], crc16[15:0]}. All zero, all
       ones, alternating, walking one through the line address and through data
       bits 32k and 32k+31, random
   * - ``record.hex``
     - 1208
     - 16
     - {address[39:0], 2'b0, epoch[13:0], data[511:0], row1[319:0],
       row0[319:0]}. The low 640 bits are the record
   * - ``frame_rows.hex``
     - 320
     - 42
     - rows of the frame records in log order, row 0 then row 1
   * - ``frame.hex``
     - 260
     - 59
     - {kind[3:0], flit[255:0]} for frames of 1, 2, 3, 7 and 8 records, each
       ending in its trailer (kind 1)
   * - ``status.hex``
     - 260
     - 8
     - {kind[3:0], flit[255:0]}. Restart, close, read data and replay marker
   * - ``range.hex``
     - 324
     - 16
     - {4'b0, cfg_range[275:0], address[39:0], 3'b0, in_range}. Three range
       sets with lines at and beside each bound

The frames use the records of ``frame_rows.hex`` in order, so the trailer's
record count says how many rows belong to each frame. Every record of a frame
carries the frame's epoch. The five frames start at sequence numbers 0, 1, 3,
0x7FFFFFF9 and 0xFFFFFFF8, and the last one has epoch 0x3FFF and generation
0xFF. Range cases put random values in address bits 5:0.
