Frame path
==========

The frame path takes the lane of matched bursts from the front end and turns it into the partition's ``frame_`` stream. ``header_check`` decodes the HEC of the burst header and of every XGEM header, follows the header positions through each allocation and marks every half of the lane as part of a forwarded frame or not. ``frame_stage`` writes the words that hold a forwarded half into the 128-word two-port buffer and reads them out cut-through, in arrival order. The rules at the ports are those of the interface specification (Interface, section Headers and frames). This page explains how the two modules meet them, cycle by cycle.

Pipeline
--------

A lane word can arrive in every cycle and every stage takes one word a cycle. The only stage that waits is the hold stage. A header that starts in half 1 of word N ends in half 0 of word N+1, so word N stays there until word N+1 of its burst is on the lane (or until the end of the burst), and both are then fed to the decoders together. When a ``phy_start`` inside a burst ends it, ``lane_cut`` from the front end releases the held word two cycles later and marks its last kept half as its allocation's last, so a frame in flight is cut there.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - stage
     - module
     - work in the cycle before the edge that loads it
   * - hold
     - ``header_check``
     - takes the lane word. The word leaves when the next lane word arrives, when it is the burst's last word, or with ``lane_cut``.
   * - syndrome
     - ``header_check``
     - three decoders compute the 12-bit syndrome and the parity: one on word N (a header in half 0), one on half 1 of N with half 0 of N+1 (a header in half 1), one on half 0 of N shortened to 32 bits (the burst header)
   * - result
     - ``header_check``
     - each decoder matches its syndrome against the 63 single-bit patterns and registers good, corrected or uncorrectable with the error bit
   * - checked
     - ``header_check``
     - the frame tracker places the headers of the word, applies the corrections and registers the ``checked_`` word
   * - write
     - ``frame_stage``
     - room check, descriptor update and buffer write
   * - read
     - ``frame_stage``
     - the descriptor queue gives the flags of the oldest stored word, and the buffer read is issued
   * - output
     - ``frame_stage``
     - read data and flags enter the output register, or the skid register when ``frame_ready`` holds the output

With the next word of the burst right behind it, a lane word is on ``frame_data`` 7 cycles after the edge that takes it into the hold stage, as long as ``frame_ready`` is high.

The data registers of every stage sit behind a ``clock_gate`` with the stage's valid as enable. Only valids, the tracker state, pointers and counts have a reset.

HEC decoding
------------

``hec_decoder`` divides the codeword by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 in the first stage and registers the 12-bit remainder with the parity of the whole header. In the second stage the remainder is compared with x^i mod g for every codeword term i (these constants are computed at elaboration). One match with odd parity is a single error in header bit i+1, a zero remainder with odd parity is an error in the parity bit h[0], and anything else with a non-zero remainder is uncorrectable. The burst header uses the same module with a width of 32.

Both XGEM decoders run on every word, whether or not a header starts there. The tracker decides which result counts, so a result at a position that turns out to be payload is never used and never counted.

Header positions
----------------

The tracker keeps ``offset``, the number of halves from half 0 of the current word to the next header, plus three flags: a forwarded frame is open, the rest of the allocation is dropped, and the burst is dropped. A header starts at half h when half h is in an XGEM area (``lane_keep``) and either ``lane_alloc_first`` marks it or the offset points at it. For a header of length field PLI the next header is 2 + (PLI + 3) / 4 halves on. The loop therefore loads one of three values:

* ``(PLI + 3) / 4`` after a header in half 0,
* ``(PLI + 7) / 4`` after a header in half 1 (one half more, because that header ends in the next word),
* ``offset - 2`` otherwise.

PLI comes from the registered header and error bit of the result stage, so the loop itself holds only the compares of ``offset`` with 0, 1 and 2 and a three-way multiplexer. An idle header (PLI 0) gives 0 or 1 from the same sums and so needs no special case.

Example, an allocation that starts in half 1 of the burst's first word and carries 20-byte XGEM frames (PLI 12, five halves each):

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 10 10 10

   * - word
     - half 0
     - half 1
     - offset
     - sop
     - eop
   * - 0
     - burst header
     - header A
     - any
     - 10
     - 00
   * - 1
     - header A
     - payload A
     - 4
     - 00
     - 00
   * - 2
     - payload A
     - payload A
     - 2
     - 00
     - 10
   * - 3
     - header B
     - header B
     - 0
     - 01
     - 00
   * - 4
     - payload B
     - payload B
     - 3
     - 00
     - 00
   * - 5
     - payload B
     - header C
     - 1
     - 10
     - 01

In word 0 the header is placed by ``lane_alloc_first``, not by the offset. Word 5 ends B in half 0 and starts C in half 1, and its ``checked_alloc_id`` is that of C.

The special cases are decided at the header position:

* A header position with only one half left (``lane_alloc_last`` on that half) is padding. It is not decoded, counted or forwarded.
* An uncorrectable XGEM header sets the drop flag, which holds until the next ``lane_alloc_first``. No further header of the allocation is decoded or counted.
* An uncorrectable burst header sets the burst drop flag for the whole burst, which is cleared by the next burst's good or corrected header. Its XGEM headers are then neither decoded nor counted.
* An idle header is counted if it was corrected but is not forwarded.
* A frame still open on a half with ``lane_alloc_last`` ends there with eop and ``checked_error``, which covers both the allocation end and ``phy_end``.

A corrected header is forwarded as corrected, parity bit included. For a header in half 1 whose error lies in its second half, the tracker keeps the bit number and inverts that bit in half 0 of the next word.

The tracker relies on the front end for three things: every allocation's first XGEM half has ``lane_alloc_first``, its last half has ``lane_alloc_last``, and ``lane_burst_last`` is on the last presented word of every burst that ends with its trailer or ``phy_end``, or ``lane_cut`` follows it when a ``phy_start`` ends the burst. Without these a word would stay in the hold stage until the next burst arrives.

The ``checked_`` interface
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - width
     - meaning
   * - ``checked_valid``
     - 1
     - the word holds at least one forwarded half
   * - ``checked_data``
     - 64
     - the lane word with header corrections applied. Halves that are not forwarded are passed as received.
   * - ``checked_sop``
     - 2
     - a forwarded frame starts in half h
   * - ``checked_eop``
     - 2
     - a forwarded frame ends in half h
   * - ``checked_error``
     - 1
     - the frame that ends in this word was cut by its allocation or burst
   * - ``checked_alloc_id``
     - 14
     - Alloc-ID of the frame that starts in this word

There is at most one sop and one eop in a word, because a forwarded frame has at least three halves and a header at a lone last half is padding. An eop in half 0 always belongs to the frame that was open before the word, and so does an eop in half 1 unless a frame starts in half 0.

Buffer and descriptors
----------------------

The buffer holds data only. The flags of each word come from a queue of 16 frame descriptors, written when a frame starts and closed when it ends:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - meaning
   * - Alloc-ID
     - 14
     - of the frame
   * - start half
     - 1
     - half of the header's first word
   * - shared
     - 1
     - the frame starts in the last word of the frame before it
   * - closed
     - 1
     - the end is known
   * - end address
     - 7
     - buffer address of the frame's last stored word
   * - end half
     - 1
     - half of the eop
   * - cut
     - 1
     - the frame leaves with ``frame_error``

Since every stored word belongs to a frame and frames are stored in order, a frame starts either in the word after its predecessor's last word or, when shared, in that same word. The read side therefore needs only the oldest descriptor and the one after it. It gives sop on the first word read of the oldest frame, eop, error and a pop when the read address equals the closed end address, and a second sop in half 1 when the next descriptor is shared.

The queue was chosen because it is much smaller than a flag array. A flag array beside the buffer would need sop, eop, error and Alloc-ID for each of 128 words, 19 bits each or 2,432 flip-flops. The queue takes 16 entries of 26 bits, 416 flip-flops, plus the multiplexers that read two entries. The price is a second limit on room: a frame that starts while 16 descriptors are in use is dropped, even if buffer words are free. With ``frame_ready`` high the buffer holds a word or two and few descriptors are ever in use. During a long stall 16 frames of 20 bytes fill only about 40 words, so short frames are dropped before the buffer is full. Frames of 64 bytes and more reach the 128-word limit first.

A frame's end can change after its last word is stored. When the buffer fills, the open frame is closed on the last word already stored. That word cannot have been read yet, because the buffer was full, so the read side always sees the final flags. Flags are taken when a read is issued and travel with it.

Room and lost halves
--------------------

Room is judged from the counts registered at the start of the cycle, so a word read in the same cycle frees its place one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - case
     - outcome
   * - word continues the open frame, buffer not full
     - stored
   * - word continues the open frame, buffer full (128 words)
     - not stored. The open frame is closed on half 1 of the last stored word with eop and error, and the rest of it is discarded up to its eop from the tracker.
   * - header in half 0, one free word and a free descriptor
     - frame opened and the word stored
   * - header in half 1, two free words and a free descriptor
     - frame opened and the word stored. The second word is needed for the second header half, so room is checked for both at once.
   * - header without room or without a descriptor
     - the frame is dropped whole and discarded up to its eop, counted in ``ev_frames_dropped``

The frame cut by a full buffer ends on half 1 because it went on into the word that found no room.

Example, ``frame_ready`` low for 300 cycles while 1,518-byte frames arrive at one word a cycle. After 128 words the next word of the open frame finds no room. Word 127 of the buffer leaves later with eop in half 1 and ``frame_error``, and the remaining halves of that frame are discarded. Headers that arrive while the buffer is still full are dropped whole. Once ``frame_ready`` returns, the first header that finds room starts a frame that is sent whole.

Output words
------------

Every stored word leaves as one output word with its halves in place. An output register and a skid register hold up to two words, and a buffer read is issued only when those two and the read in flight leave a place, counting the place that ``frame_ready`` frees in the same cycle. This keeps one word a cycle with ``frame_ready`` high while the read enable depends on ``frame_ready`` through two gates only. ``frame_data``, ``frame_sop``, ``frame_eop``, ``frame_error`` and ``frame_alloc_id`` hold while ``frame_valid`` is high and ``frame_ready`` low. ``frame_alloc_id`` carries the Alloc-ID of the oldest frame in words without a sop.

Events
------

All event outputs are registered, so an event shows one cycle after its cause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - counts
   * - ``ev_hec_corrected``
     - corrected burst headers and corrected XGEM headers at header positions, up to two a cycle
   * - ``ev_hec_uncorrectable``
     - uncorrectable burst headers and XGEM headers at header positions, up to two a cycle
   * - ``ev_frames_forwarded``
     - an eop word without ``frame_error`` taken by ``frame_ready``
   * - ``ev_frames_cut``
     - an eop word with ``frame_error`` taken by ``frame_ready``
   * - ``ev_frames_dropped``
     - a frame header that found no room or no descriptor
