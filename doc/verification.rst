Verification
============

Reference model and test cases
------------------------------

The reference model is the Python package ``partmodel`` under ``model/``. It
uses the standard library only. Given a batch, its descriptor and the length
declared by the end frame, it computes the outcome, the published table, the
lane starts, the output image and the exact set of egress writes, following
the rules of the specification (Formats, Output writes). The testbench
compares the card against the files that the model writes. It never runs the
model itself.

A case is expanded with::

    PYTHONPATH=model python3 -m partmodel expand tests/cases/NAME.json OUTDIR [--rows]

``python3 -m partmodel hash KEYHEX P...`` prints the hash and partitions of
one key, which is handy when checking the host's software.

Case files
~~~~~~~~~~

A case file in ``tests/cases/`` is a small JSON object. Case files are
written by ``scripts/gen_cases.py`` and are not edited by hand.

===============  ==============================================================
Field            Content
===============  ==============================================================
``name``         case name, equal to the file name
``note``         one line on what the case exercises
``descriptor``   ``columns`` (list of ``[offset, width]``), ``partitions``,
                 ``base`` (region base in 64-byte lines, default 0)
``segments``     list of segments, concatenated in order to form the batch
``end_length``   length declared by the end frame, present only where it
                 differs from the bytes sent
``expect``       intended first line of ``expect.txt``, checked against the
                 model by the unit tests
===============  ==============================================================

A segment is either ``{"hex": [...]}``, whose strings are taken as raw batch
bytes, or ``{"recipe": {...}}``. Raw bytes are used for malformed rows. A
recipe has a ``seed`` (ASCII string), a row count ``rows``, a ``length`` rule
and an optional ``key`` rule. Its expansion is defined exactly, so that any
implementation gives the same bytes. The random streams are SHAKE-256 of the
text ``SEED/LABEL``, and a stream word is 4 bytes read little-endian.

* Length rule ``{"fixed": L}`` gives every row L bytes. ``{"cycle": [...]}``
  gives row j the length at j mod n. ``{"uniform": [lo, hi]}`` gives row j
  the length lo + (w mod (hi - lo + 1)), where w is word j of stream
  ``length``.
* The batch bytes are the first T bytes of stream ``data``, T being the sum of
  the lengths, with each row's length field written over its first two bytes.
* Key rule ``random`` (the default) leaves the key as drawn. Rule
  ``{"rule": "fixed", "partition": p}`` sends every row to p, and
  ``{"rule": "sequence", "divisor": d}`` sends row j to floor(j / d) mod P.
  For a targeted row j, words 2j and 2j + 1 of stream ``key`` (a and c) give
  h = ((lo + a mod (hi - lo)) << 14) | (c & 0x3FFF), with lo and hi the
  ceilings of p 2^18 / P and (p + 1) 2^18 / P. Key words w1 to w3 keep their
  drawn bytes and w0 is solved as (h - w1 M1 - w2 M2 - w3 M3) M0^-1 mod 2^32
  (M0 is odd). A targeted key needs at least 4 key bytes in columns that do
  not overlap, and rows that hold the key.

Output files
~~~~~~~~~~~~

All numbers are decimal unless stated. Every file ends with a newline, and an
empty file has no lines.

==================  ===========================================================
File                Content
==================  ===========================================================
``batch.hex``       batch bytes as 64-bit words, one a line, 16 hex digits,
                    byte 0 in bits 7:0, last word padded with zero bytes
``batch.len``       bytes in the batch
``end.len``         length declared by the end frame
``descriptor.txt``  ``columns N``, then N lines ``offset width`` in key order,
                    then ``P n`` and ``base n``
``expect.txt``      ``COMPLETE`` or ``FAILED CAUSE``. A complete batch adds P
                    lines ``p rows bytes offset``, then 4P lines
                    ``lane p start``, lane-major. A failed batch has no more
                    lines.
``image.hex``       output image in the format of ``batch.hex``, empty for a
                    failed batch
``writes.txt``      ``FULL addr`` or ``PARTIAL addr first last``, addr in
                    64-byte lines, sorted by addr then first, empty for a failed
                    batch
``rows.txt``        with ``--rows`` only: ``index length lane partition hash
                    source destination``, hash in 8 hex digits, destination -1
                    for a failed batch
==================  ===========================================================

The writes form a multiset that the testbench must match exactly, in any
order. A partial write carries the words first / 8 to last / 8 of its line.
Only bytes first to last of those words are defined, and the other bytes
belong to other writes. The data of a write is the image bytes at
(addr - base) 64 + first to (addr - base) 64 + last.

Failure causes
~~~~~~~~~~~~~~

The model reports the first cause in stream order. A cause is placed at the
byte where it can first be seen:

* a row length below 8 or above 4,096 (``ROW_LENGTH``), or below the end of
  the last key column (``KEY_BEYOND_ROW``), at the second byte of the length
  field,
* the batch limit (``BATCH_SIZE``) at byte 2^25, the first byte over 32 MiB,
* a truncated last row (``ROW_LENGTH``) and a length mismatch
  (``END_LENGTH``) at the end frame, in that order.

When two causes fall on the same byte, ``BATCH_SIZE`` comes first, so a
length field whose second byte is byte 2^25 reports ``BATCH_SIZE``. A row
that starts below the limit and ends beyond it also reports ``BATCH_SIZE``.
An empty batch with a matching end frame completes with an all-zero table.
The register codes of the causes are in the interface manual (Cause codes),
and ``partmodel.CAUSE_CODES`` holds the same mapping.

Test cases
~~~~~~~~~~

=====================  ======  =============================================
Case                   KiB     Purpose
=====================  ======  =============================================
``rows8_p512``         64      8-byte rows at full rate, P = 512
``rows4096_p64``       256     4,096-byte rows
``odd_lengths_p7``     163     odd lengths, rows misaligned to the word
``skew_p512``          32      every row in partition 300
``mixed_p1``           45      P = 1, random lengths 8 to 300
``mixed_p7``           45      random lengths 8 to 300, overlapping columns,
                               region base 0xFFFF0000
``mixed_p512``         65      random lengths 18 to 300, 16-byte key
``key16_end4095``      128     16-byte key in four columns out of order,
                               ending at byte 4,095 of 4,096-byte rows
``minlen_key16``       36      18-byte rows under a 16-byte key
``minlen_key9``        22      11-byte rows under a 9-byte key
``lane0_rows4096``     64      lengths 4,096, 9, 8, 8 repeated, so lane 0
                               gets misaligned 4,096-byte rows back to back
``line_burst_p512``    256     row i in partition floor(i / 4) mod 512, every
                               lane share whole lines, all writes full
``empty_p7``           0       empty batch
``bad_length_7``       1.4     length 7 after 37 rows
``bad_length_4097``    1.3     length 4,097 after 37 rows
``bad_length_0``       1.4     length 0 after 37 rows
``truncated_row``      1.6     last row declares 100 bytes and has 40
``key_beyond_row``     1.5     a 23-byte row under a key ending at byte 24,
                               after a 24-byte row
``end_length_long``    3.6     end frame declares 8 bytes more
``end_length_short``   3.5     end frame declares 1 byte less
``batch_32m``          32768   exactly 2^25 bytes of 8-byte rows
``batch_32m_plus8``    32768   2^25 + 8 bytes (``BATCH_SIZE``)
=====================  ======  =============================================

The two 32 MiB cases are meant for full-length runs. Their expansion takes
about 13 s each, and their ``batch.hex`` and ``image.hex`` are about 70 MB.

Unit tests
~~~~~~~~~~

``make model-test`` runs pytest on ``tests/model`` and leaves its log and
JUnit report in ``build/model/``. The tests cover:

* hash vectors worked out by hand, with each word product mod 2^32 written
  as a literal, and the partitions for P = 1, 7 and 512,
* partition boundaries at P = 1, 2, 7, 100, 511 and 512, where the row sits
  on the first or last h of a partition,
* every descriptor rule and every failure cause, and the stream order of
  causes,
* the batch limits: 2^22 rows at most (23-bit row counts) and byte counts and
  offsets up to 2^25 (26 bits), checked on a full 32 MiB batch of 4,096-byte
  rows,
* the invariants on generated batches, checked by independent code: every
  row lands in the region that its hash selects, regions tile the batch,
  the table equals what is written, order within a partition is by lane and
  then by batch order, every image byte is written exactly once, a full line
  comes from one lane share and a partial write is exactly the part of one
  share in its line,
* the file formats on a five-row case worked out by hand, and bit-identical
  output of two expansions,
* every committed case, whose outcome must equal its ``expect`` field.

The checks are shown to catch faults. The tests feed them a wrong partition
function, a wrong multiplier and seven kinds of tampered result, and each
must raise. ``make cases`` regenerates the case files into ``build/model/``
and fails if any committed case file differs, is missing or is extra.
``make model-full`` expands the two 32 MiB cases, checks their outcome and
checks that the writes of ``batch_32m`` add up to 2^25 bytes. The full
invariant check is not run at that size, because it takes too long in
Python.
