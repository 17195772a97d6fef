.. ---------------------------------------------------------------------------
.. interface.rst : ports and registers of frx
.. ---------------------------------------------------------------------------

=====================================
FRX interface
=====================================

1 Ports
=======

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.
Port delays count from the mean clock arrival at the port registers.

================ ===== ===== ========== ==================================
Port             Dir   Bits  Clock      Meaning
================ ===== ===== ========== ==================================
clk_core         in    1                core clock, 1.125 GHz
clk_rx           in    1                rx clock, 1.0 GHz
clk_apb          in    1                APB clock, 100 MHz
rst_core_n       in    1                core reset, low active
rst_rx_n         in    1                rx reset, low active
rst_apb_n        in    1                APB reset, low active
rx_dat           in    512   rx         flit beat
rx_valid         in    1     rx         beat valid
rx_beat          in    2     rx         beat index 0 to 3
rx_fec_uncorr    in    1     rx         on beat 3: flit uncorrectable
rx_fec_corr      in    2     rx         on beat 3: corrected symbols
rx_par           in    2     rx         even parity of each 256-bit half
fab_hdr          out   128   core       TLP header, DW0 in bits 31:0
fab_hdr_valid    out   1     core       header valid
fab_hdr_ready    in    1     core       header accepted
fab_dat          out   512   core       packed payload DWs
fab_dat_valid    out   1     core       data beat valid
fab_dat_sop      out   1     core       beat holds a TLP's first data DW
fab_dat_eop      out   1     core       beat holds a TLP's last data DW
fab_dat_dwen     out   16    core       valid DWs, contiguous from DW 0
fab_dat_ready    in    1     core       data beat accepted
tx_ack_valid     out   1     core       ACK or NAK to send
tx_ack_nak       out   1     core       1 for a selective NAK
tx_ack_seq       out   10    core       sequence number
tx_rack_valid    out   1     core       far end's ACK or NAK received
tx_rack_nak      out   1     core       1 for a NAK
tx_rack_seq      out   10    core       its sequence number
tx_fc_valid      out   1     core       flow-control update received
tx_fc_type       out   3     core       its type
tx_fc_hdr        out   8     core       header credits
tx_fc_data       out   12    core       data credits
apb_psel         in    1     apb        APB select
apb_penable      in    1     apb        APB enable
apb_pwrite       in    1     apb        APB write
apb_paddr        in    12    apb        byte address
apb_pwdata       in    32    apb        write data
apb_prdata       out   32    apb        read data
apb_pready       out   1     apb        transfer done
apb_pslverr      out   1     apb        transfer error
scan_in          in    8     test       scan chain inputs
scan_en          in    1     test       scan shift enable
test_mode        in    1     test       test modes, bypasses resets
scan_out         out   8     test       scan chain outputs
================ ===== ===== ========== ==================================

1.1 Flit input
--------------

A beat is taken on each rx edge with ``rx_valid`` high. There is no
back-pressure. ``rx_par[0]`` is even parity over ``rx_dat[255:0]`` and
``rx_par[1]`` over ``rx_dat[511:256]``: each half with its parity bit holds an
even number of ones. ``rx_fec_uncorr`` and ``rx_fec_corr`` are read on beat 3
only. Beats must arrive in the order 0, 1, 2, 3, with any number of idle
cycles between them. A beat out of that order drops the partly received flit,
and reception restarts at the next beat 0.

The rx reset is released through a two-flop synchronizer, so beats driven in
the first two rx cycles after ``rst_rx_n`` rises are dropped. A flit whose
beat 0 is dropped this way is lost as a whole and is recovered by the NAK
that its gap causes. After ``rst_core_n`` rises, beats driven in the first
six rx cycles can be dropped. This holds when ``rst_core_n`` was low for at
least four core cycles, and a shorter pulse can drop more.

1.2 Fabric streams
------------------

Both streams transfer on a rising core edge with valid and ready high. A
valid output and its data stay unchanged until accepted. TLPs leave in
sequence order.

The header stream carries one TLP header a transfer. A 3-DW header has bits
127:96 zero. A TLP's header is accepted no later than the cycle in which the
first beat holding its data is accepted.

The data stream is packed. The payload DWs of consecutive TLPs follow one
another without gaps, and a beat can hold the end of one TLP and the start
of the next. Only a beat that ends a TLP's payload can be partly filled, and
``fab_dat_dwen`` marks its DWs. Such a beat is sent partly filled when no
further payload DW is available to pack. Which of those beats are partly
filled is otherwise free, so a check compares the order of the DWs and not
the beats. The fabric splits the stream by the length in each header.

1.3 Transmit layer
------------------

Each valid output is high for one core cycle per message, with no
back-pressure. The ``tx_ack`` group follows section 3.2 of the specification,
and ``tx_rack`` and ``tx_fc`` follow section 3.3.

1.4 APB
-------

The APB is APB3, with a setup phase and one or more access phases. Registers
in the APB domain complete in the first access phase. Registers in the core
domain take a few APB cycles, with ``apb_pready`` low meanwhile. An unmapped
address completes at once with ``apb_pslverr`` set and read data 0. An
address that is not a multiple of 4 is unmapped. A write to a read-only
register (ID, STATUS) is refused with ``apb_pslverr`` and changes nothing.
A write to ID is refused in its first access phase, and a write to STATUS
by the core, so its answer takes as long as any core register access.
Error responses return read data 0, except a refused write to ID, which
returns the ID value, since read data has no meaning on a write. A write
takes effect at the end of its setup phase.

An access whose setup phase falls inside the APB reset, or in the two APB
cycles in which the released reset passes its synchronizer, is answered
from its access phase, one cycle late. An access that is under way when
``rst_apb_n`` falls is not completed during the reset. Once the reset has
passed its synchronizer it is answered from its access phase in the same
way, and a write that took effect before the reset takes effect again. An access to a core register that
starts up to about two APB cycles after a core reset ends can still be
refused with ``apb_pslverr``, because the APB side sees the core reset
through a synchronizer. A counter clear that reaches the core during a core
reset is not carried out. NAK_INTERVAL reaches the core about three APB
cycles after a write, and the core copy is reloaded after every core
reset.

2 Registers
===========

Addresses 0x000 to 0x0FF hold registers of the APB domain, and 0x100 to
0x1FF registers of the core domain. Counters are 32 bits and wrap. A write of
any value to a counter clears it. When a clear and an increment of the same
counter meet in one core cycle, the clear wins and that increment is lost.

======= =============== ==== =========== ==================================
Address Name            Type Reset       Meaning
======= =============== ==== =========== ==================================
0x000   ID              RO   0x46525802  block identity, bits 7:0
                                         revision
0x004   NAK_INTERVAL    RW   0x00000400  bits 15:0: NAK repeat interval in
                                         core cycles, 0 stops repeats,
                                         else at least 128, bits 31:16
                                         read 0
0x100   STATUS          RO   0           bit 0 synchronized, bit 1 gap
                                         open, bits 11:2 release pointer,
                                         bits 21:12 last ACKed number,
                                         bits 31:22 read 0
0x104   FLITS_GOOD      RC   0           payload flits committed
0x108   FLITS_NOP       RC   0           good NOP and boundary NOP flits,
                                         also before synchronization
0x10C   ERR_CRC         RC   0           flits failing the CRC only
0x110   ERR_PARITY      RC   0           flits failing parity, FEC good
0x114   ERR_FEC         RC   0           flits marked uncorrectable
0x118   FEC_CORR        RC   0           sum of rx_fec_corr of good flits
0x11C   DUPLICATES      RC   0           duplicate payload flits
0x120   OUT_OF_WINDOW   RC   0           payload flits ahead of the window
0x124   FRAMING         RC   0           dropped beat sequences and type 3
0x128   NAKS_SENT       RC   0           NAKs sent
0x12C   ACKS_SENT       RC   0           ACKs sent
0x130   FLITS_RELEASED  RC   0           flits released to the parser
0x134   TLPS_OUT        RC   0           headers accepted by the fabric
======= =============== ==== =========== ==================================

RC: read, and cleared by a write.

A read of a core register returns a value that the register held between
the access's setup phase and its completion. An APB reset does not clear the
counters.
