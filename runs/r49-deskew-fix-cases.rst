r49: the deskew fix's bench cases on release 1.3 and on the fix
=================================================================

Four cases of one cause were found in ``deskew.sv``. Two lost a whole,
correctly numbered line pair, and two set OVERFLOW on links that had
delivered every word:

A. sdi_rst_n while a skewed line pair is read (link 2 131 words behind,
   the reset 505 words into its line 1317). Line pair 1318 was lost and
   STATUS read 0x1F.
B. A line cut short on one link (line 1500, 232 words on link 3). Line pair
   1501 was lost and STATUS read 0x1F.
C. A line lost on one link (STATUS 0x07), or numbered wrongly (line 1506
   as 3554, STATUS 0x0F), with no LINE_ERROR.
D. LINK_EN taken while links 0 to 2 were in the blanking after line 3346
   and link 3, 155 words behind, still in it (STATUS 0x08).

In every case one link's buffer filled behind a read pointer that waited on
a line that could no longer be matched. In A and B the pointer was the
raster's address, waiting on the flushed or short link while the others
wrote on; their buffers reached 256 words in use, overflowed, and removed
their entry of the next line, whose match was then lost on every link. In C
and D it was the oldest table entry of a line that another link never
began, and the mismatch rule, which needs an entry on all four links, never
saw it.

Fix
---

``eco/deskew_fix/rtl.patch`` treats both as line errors. While a line pair
is read, a full buffer with another link that has written no word at the
raster's address ends the pair, as a short line does. While no pair is
read, a buffer that is full counted from its oldest entry drops that entry.
Both set LINE_ERROR, write the word over the slot that they free, and set
no OVERFLOW. A buffer that fills while the raster can still read it (a skew
beyond the tolerated one, or a stream stopped by THRESHOLD) overflows as
before. The patch applies after the status fix's patches, and after the
revision's clock gates in the revision.

Cases
-----

``eco/deskew_fix/tb.patch`` adds the four cases to existing runs, A and D
at the end of ``resets``, B and both forms of C at the end of
``line_errors``, each with the inputs above at 960 of 1,100 words, THRESHOLD
20 and the product clocks. Each case prints its name and verdict. Every
STATUS check asks for exactly 0x10. A checks that line pair 1318 is sent
whole with a frame start, B that 1501 is sent, C that 1504 and 1507 are
sent, and D that 3347 is not sent and 3348 is, and that the enable fell in
the blanking of links 0 to 2.

The bench was built from tb/ with the status fix's and the deskew fix's
bench patches, once on rtl/ with the status fix's RTL patch (release 1.3)
and once with the deskew fix's as well (``make bench`` with ``TB_RTL`` and
``TB_FILES`` pointed at each copy, at commit b5fdf76).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 RTL
     - With the deskew fix
   * - resets
     - FAIL, 6 errors
     - pass (0.59 s)
   * - line_errors
     - FAIL, 7 errors
     - pass (0.47 s)
   * - the other ten
     - pass
     - pass

The failing lines on release 1.3::

    [ 58.445 us] ERROR line pair seq 3 (line 1501) was not delivered
    [ 65.725 us] ERROR short line on link 3: line pair 1501 was not sent
    [ 66.331 us] ERROR STATUS 1f after line 1500 ended after 232 words on link 3: bits 0f should be clear
    [ 80.971 us] ERROR STATUS 07 after line 1503 was missing on link 3: bits 10 should be set
    [103.171 us] ERROR STATUS 0f after line 1506 carried line number 3554 on link 3: bits 10 should be set
    [ 77.588 us] ERROR line pair seq 3 (line 1318) was not delivered
    [ 84.674 us] ERROR STATUS 1f after sdi_rst_n in line 1317 of a skewed link: bits 0f should be clear
    [124.314 us] ERROR STATUS 08 after a link enable between skewed links: bits 10 should be set

The twelve runs take 4.9 s together on the fix, against 3.8 s without the
cases, and 959 us of simulated time against 774 us. Over seeds 1 to 24
each case failed on release 1.3 and passed with the fix. The sign-off
bench check, which runs all twelve at each configuration's period, passed
on the 1.33 GHz grade at 750 ps (run r50).

Weaknesses
----------

- In C and D only STATUS tells the two RTLs apart: release 1.3 also sends
  1504, 1507 and 3348 and drops 3347. A's frame-start check cannot fail on
  release 1.3, which never sends 1318, and B's count of 232 groups passes
  on both.
- A does not check how many groups line pair 1317 keeps before it ends.
- Link 1's lag in A (5 words) and the lags in B and C (12 words at most)
  are chosen inside the ranges given; C is not run near 40 words of lag.
- D runs a 4,096-line frame, because the bench's 2,160-line frame has no
  line 3347, and the write is taken 422 ns before line 3347, not 425,
  because ring_clk moves in 20 ns steps.
- The sweep of 16 reset positions and lags that first showed A is not
  repeated: the bench runs its one worked case.
