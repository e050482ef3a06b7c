flood1 and flood2: the walker's visit bound under load
======================================================

flood1
------

Commit 65e62ff, ``make visit-flood`` (Verilator, white-box bench build on the RTL). The run ``+test=flood``
takes all 512 contexts with datagrams that send one fragment at offset 128 bytes and never their first.
The first 193 hold their fragment, and the hold pool's reserve drops the other 319 to deny. Then 3,600
fragments of the dropped datagrams follow back to back, so every slot writes one way of its set.

::

  BENCH ERROR t=2200000 cycle=2637 test=flood: walker: way 1 set 7 read 1026 cycles after its last read (cycle 1611), limit 1024
  BENCH ERROR t=2224000 cycle=2665 test=flood: walker: way 0 set 7 read 1034 cycles after its last read (cycle 1631), limit 1024
  walker way 0: 3080 reads and 238 sets passed in 9877 cycles with enable high (rises 1), largest gap 1158 cycles, 968 gaps over 1024, 0 passes of a context that can age
  walker way 1: 3131 reads and 258 sets passed in 9877 cycles with enable high (rises 1), largest gap 1096 cycles, 528 gaps over 1024, 0 passes of a context that can age

Every pair holds a context that can age, so the candidate map spares no read, and each walk reads only on
the edges that the slot's write leaves to its way, about one in four. A round of 256 reads then averages
about 1,024 cycles, and the random choice of the written way spreads it to 1,158. The cycle model of the
walk (``model/walk_model.py``) gives 1,188 cycles with all 256 contexts of each way able to age, so model
and RTL agree. At the ports the same run passes (4,305 fragments, 386 egress, 3,919 freed, 193 requests).

The gap stays within a third of the shortest epoch (4,096 cycles), so no age wraps unseen. The bound is
the interface specification's (section Aging), and the miss stays open as design review row I5.

flood2
------

Commit 464a125, ``make visit-flood``, which now runs ``+test=flood`` and ``+test=hammer``. The flood run gives the
figures of flood1 again. ``hammer`` leaves 16 contexts that can age in even sets (way 0) and 16 in odd sets (way 1),
then sends 3,000 copies of one 8-byte fragment at offset 128 bytes of a datagram in way 0 of an even set. The ninth
copy drops the datagram, and each later one is freed in deny and writes its state word.

::

  BENCH ERROR t=5535000 cycle=6636 test=hammer: walker: way 0 set 127 read 6084 cycles after enable rose (cycle 552), limit 1024
  walker way 0: 88 reads and 674 sets passed in 6495 cycles with enable high (rises 1), largest gap 6192 cycles, 256 gaps over 1024, 0 passes of a context that can age
  walker way 1: 1247 reads and 8798 sets passed in 6495 cycles with enable high (rises 1), largest gap 195 cycles, 0 gaps over 1024, 0 passes of a context that can age

Every slot of the stream writes way 0 on its second edge, and its first edge reads both ways, so the walk of way 0
has no free edge. It passes clean pairs up to the next marked one and waits there until the stream ends, so the gap
grows with the stream. Way 1 is not touched. At the ports the run passes (3,064 fragments, 64 egress, 3,000 freed,
32 requests). Both runs stay listed as design review row I5.
