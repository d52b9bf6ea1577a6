Units and their interfaces
==========================

The block is one level, ``kurrajong_rss``, built from the units below. Each
unit is one module in one file under ``rtl/``. Every core unit has the
ports ``clk``, ``rst_n`` and ``scan_en``. ``rst_n`` inside the block is the
synchronous, active-low output of the domain's reset synchronizer, and
every register of the domain but the synchronizer's own takes it as a
synchronous reset or none. Each unit places an ``rss_clock_gate`` at its
root for the registers that stop when there is no traffic, and every data
register loads only under an enable, so that synthesis gates its clock.

Stage numbers count from the ingress handshake, cycle 0. A signal listed at
stage ``n`` is driven from a register and is valid during cycle ``n``.

Instance names
--------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - ``u_core_reset``, ``u_ctrl_reset``
     - ``rss_reset_sync``
   * - ``u_ingress``
     - ``rss_ingress``
   * - ``u_hash``
     - ``rss_hash``
   * - ``u_itable``
     - ``rss_itable``
   * - ``u_credit``
     - ``rss_credit``
   * - ``u_cache``
     - ``rss_group_cache``
   * - ``u_freelist``
     - ``rss_freelist``, holding ``u_ram0`` to ``u_ram7``
       (``rss_sram_sp256x64``, bank ``n / 2``, half ``n mod 2``)
   * - ``u_ring_writer``
     - ``rss_ring_writer``, holding ``u_ram`` (``rss_sram_2p64x64``)
   * - ``u_cpl_stage``
     - ``rss_cpl_stage``, holding ``u_ram`` (``rss_sram_2p128x64``)
   * - ``u_regs``
     - ``rss_regs``
   * - ``u_axil``
     - ``rss_axil_slave``
   * - ``u_tap``
     - ``rss_tap``
   * - ``u_mbist``
     - ``rss_mbist``

Inside each SRAM wrapper the kit macro is ``u_macro``, or ``u_macro_lo``
and ``u_macro_hi`` for the two halves of the staging memory.

Ingress to hash
---------------

``rss_ingress`` holds the accepted descriptor and presents one hash slice a
cycle, stage 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``meta_valid``, ``meta_ready``, ``meta_data``
     - 1, 1, 384
     - Block ports
   * - ``port_open``
     - 1
     - In: init done and no MBIST request or lock
   * - ``cpl_release``
     - 1
     - In: a completion beat was taken, freeing a staging entry
   * - ``ing_valid``
     - 1
     - Out: a slice is presented
   * - ``ing_slice``
     - ``HASH_WIDTH``
     - Out: input bits ``k`` = slice x ``HASH_WIDTH`` onwards, bit
       ``HASH_WIDTH - 1`` first, with IPv4 bits past 96 and unhashed ports
       zero
   * - ``ing_slice_index``
     - 2
     - Out: slice number
   * - ``ing_last``
     - 1
     - Out: last slice of the descriptor
   * - ``ing_ipv6``, ``ing_length``, ``ing_tag``
     - 1, 16, 32
     - Out: descriptor fields
   * - ``ev_accept``, ``ev_ipv6``
     - 1, 1
     - Out: counter events, one cycle each
   * - ``ing_empty``
     - 1
     - Out: no descriptor is held and every staging entry is free

Hash to table lookup to credit
------------------------------

``rss_hash`` gives one result a descriptor at stage 3: ``hash_valid``,
``hash_value[31:0]``, ``hash_ipv6``, ``hash_length[15:0]``,
``hash_tag[31:0]``. It takes ``key[319:0]`` (key bit 0 in ``key[319]``)
and ``key_write``, a one-cycle pulse after any ``KEYn`` write, and loads its
key window registers from ``key`` after reset and after the pulse, as soon
as no descriptor is between its slices.

``rss_itable`` registers the lookup and gives, at stage 4, ``lk_valid``,
``lk_group[3:0]``, ``lk_ring[5:0]``, ``lk_hash[31:0]``, ``lk_ipv6``,
``lk_length[15:0]`` and ``lk_tag[31:0]``. Its register port is
``tbl_write``, ``tbl_write_index[6:0]``, ``tbl_write_data[9:0]``,
``tbl_read_index[6:0]`` and ``tbl_read_data[9:0]`` (combinational from the
table).

Buffer manager
--------------

``rss_credit``, ``rss_group_cache`` and ``rss_freelist`` together decide
each descriptor and manage buffers. Their external signals are below. The
signals between the three are their own.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``lk_valid``, ``lk_group``
     - 1, 4
     - In, stage 4, to ``rss_credit``
   * - ``dec_valid``, ``dec_deliver``, ``dec_reason``
     - 1, 1, 2
     - Out, stage 5, from ``rss_credit``: reason 0, 1 or 2 as in the
       completion
   * - ``dec_buffer``
     - 13
     - Out, stage 6, from ``rss_group_cache``: the index for the decision
       of the previous cycle
   * - ``ret_valid``, ``ret_ready``, ``ret_data``
     - 1, 1, 64
     - Block ports, on ``rss_freelist``
   * - ``port_open``
     - 1
     - In: init done and no MBIST request or lock
   * - ``cfg_quota``, ``cfg_borrow``
     - 16 x 14 each
     - In: group ``g`` in bits [14g+13:14g]
   * - ``cfg_low_wm``
     - 14
     - In
   * - ``st_in_use``, ``st_pool_in_use``, ``st_free_words``,
       ``st_cache_level``
     - 16 x 14, 14, 12, 16 x 4
     - Out, registered
   * - ``ev_drop_credit``, ``ev_drop_nobuf``, ``ev_drop_group``
     - 1, 1, 4
     - Out: counter events
   * - ``ev_return``, ``ev_ret_underflow``, ``ev_ret_overflow``
     - 1, 1, 1
     - Out: counter events
   * - ``bm_init_done``
     - 1
     - Out: free list loaded and every cache full
   * - ``bm_idle``
     - 1
     - Out: no refill in flight and no return waiting

The credit unit decides in stage 4 and registers the decision for stage 5.
A delivery reaches ``U[g]``, ``P`` and the cache level one cycle after its
decision, and the next decision adds it itself, so that back-to-back
descriptors of one group see each other. A return is charged two cycles
after it is accepted, together with the delivery decided in the cycle
before, and the two are summed before the clamp. The status outputs
therefore show the counts of two cycles earlier.

The signals between the three units are below. The top connects them by
name, and ``bm_init_done`` also drives the ``init_done`` input of
``rss_group_cache``.

.. list-table:: Buffer manager internal signals
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Description
   * - ``decision_valid``, ``decision_group``
     - 1, 4
     - credit, cache
     - ``lk_valid`` and ``lk_group`` passed on, stage 4
   * - ``decision_pop``
     - 1
     - credit, cache
     - The descriptor takes an index, stage 4, not registered
   * - ``cache_available``
     - 16
     - cache, credit
     - Group ``g`` holds an index or receives a refill in this cycle, not
       registered
   * - ``refill_ready``
     - 1
     - free list, cache
     - A word can be read in this cycle
   * - ``refill_valid``, ``refill_group``
     - 1, 4
     - cache, free list
     - The refill granted in this cycle, not registered
   * - ``fill_valid``, ``fill_group``, ``fill_data``
     - 1, 4, 52
     - free list, cache
     - Four indices for one cache, index ``k`` in ``[13k+12:13k]``, three
       cycles after the grant or from the init sequence
   * - ``charge_valid``, ``charge_group``
     - 1, 4
     - free list, credit
     - A return beat was accepted in the previous cycle

.. list-table:: Buffer manager ports
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``rss_credit``
     - ``clk``, ``rst_n``, ``scan_en``, ``lk_valid``, ``lk_group``,
       ``cfg_quota``, ``cfg_borrow``, ``cfg_low_wm``, ``cache_available``,
       ``charge_valid``, ``charge_group``
     - ``decision_valid``, ``decision_group``, ``decision_pop``,
       ``dec_valid``, ``dec_deliver``, ``dec_reason``, ``st_in_use``,
       ``st_pool_in_use``, ``ev_drop_credit``, ``ev_drop_nobuf``,
       ``ev_drop_group``, ``ev_ret_underflow``
   * - ``rss_group_cache``
     - ``clk``, ``rst_n``, ``scan_en``, ``decision_valid``,
       ``decision_group``, ``decision_pop``, ``init_done``,
       ``refill_ready``, ``fill_valid``, ``fill_group``, ``fill_data``
     - ``cache_available``, ``refill_valid``, ``refill_group``,
       ``dec_buffer``, ``st_cache_level``
   * - ``rss_freelist``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``ret_valid``,
       ``ret_data``, ``port_open``, ``refill_valid``, ``refill_group``, and
       the MBIST bus
     - ``ret_ready``, ``refill_ready``, ``fill_valid``, ``fill_group``,
       ``fill_data``, ``charge_valid``, ``charge_group``,
       ``st_free_words``, ``ev_return``, ``ev_ret_overflow``,
       ``bm_init_done``, ``bm_idle``, ``fail[7:0]``, ``fail_addr[63:0]``,
       ``fail_bit[47:0]``

The fail records of ``u_ram0`` to ``u_ram7`` leave ``rss_freelist`` with
macro ``n`` in ``fail[n]``, ``fail_addr[8n+7:8n]`` and
``fail_bit[6n+5:6n]``, in the order of macros 0 to 7 at ``rss_mbist``.

Ring writer and completion stage
--------------------------------

``rss_ring_writer`` registers the stage 4 lookup fields, takes the decision
at stage 5 and the buffer at stage 6, reads and writes ring state, and
gives ``rw_valid`` and ``rw_entry[127:0]`` (the low 128 bits of
``cpl_data``) at stage 7. It takes ``cfg_ring_last[15:0]``, clears the ring
states after reset and then raises ``rw_init_done``.

``rss_cpl_stage`` takes ``rw_valid`` and ``rw_entry`` at stage 7, stages
them, drives ``cpl_valid`` and ``cpl_data``, and gives ``cpl_release`` for
each beat taken. ``ev_cpl`` equals ``cpl_release``.

Registers and AXI4-Lite
-----------------------

``rss_axil_slave`` runs on ``ctrl_clk``. It passes each access to
``rss_regs`` on ``core_clk`` as a level held with its address and data, and
waits for a level back:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (slave view)
   * - ``wr_req``, ``wr_addr``, ``wr_data``
     - 1, 10, 32
     - Out: word address, held while ``wr_req`` is high
   * - ``wr_ack``, ``wr_resp``
     - 1, 2
     - In: ``wr_ack`` rises once the write has acted and falls after
       ``wr_req`` falls
   * - ``rd_req``, ``rd_addr``
     - 1, 10
     - Out
   * - ``rd_ack``, ``rd_resp``, ``rd_data``
     - 1, 2, 32
     - In
   * - ``core_up``
     - 1
     - In: the core is out of reset

``rss_regs`` edge-detects each request once, acts, and holds the
acknowledge until the request falls. Its edge detectors reset to 0. It
drives ``key``, ``key_write``, ``cfg_quota``, ``cfg_borrow``,
``cfg_low_wm``, ``cfg_ring_last`` and the table port, and takes every
status and event signal above, ``init_done`` and ``mbist_lock``.
``cfg_quota``, ``cfg_borrow`` and ``cfg_low_wm`` change two cycles after
the edge on which the other registers take a write.

Test
----

``rss_tap`` runs on ``tck`` with ``trst_n`` on asynchronous reset pins. It
drives ``mbist_request`` (a ``tck`` level) and takes ``mbist_done`` (a
``core_clk`` level, synchronized inside the TAP) and ``mbist_status[183:0]``
(whose records are stable once ``done`` is set).

``rss_mbist`` runs on ``core_clk``. It synchronizes ``mbist_request``,
drives ``mbist_lock`` (ports closed), waits for ``ing_empty`` and
``bm_idle``, and drives the MBIST bus below to every SRAM wrapper, each of
which returns ``fail``, ``fail_addr[7:0]`` and ``fail_bit[5:0]`` for each of
its macros.

.. list-table:: MBIST bus
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mbist_active``
     - 1
     - The wrappers give their macro ports to MBIST
   * - ``mbist_clear``
     - 1
     - Clear the fail records
   * - ``mbist_write``, ``mbist_read``
     - 1, 1
     - Operation this cycle
   * - ``mbist_addr``
     - 8
     - Address. A wrapper acts only on addresses that its macro has
   * - ``mbist_data``
     - 1
     - Data background bit for a write, replicated to every bit
   * - ``mbist_expect``
     - 1
     - Expected bit for the read issued this cycle, compared by the
       wrapper when the data returns

SRAM wrappers
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Macros
     - Functional port
   * - ``rss_sram_sp256x64``
     - one ``fakeram_256x64``
     - ``enable``, ``write``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]`` (valid the cycle after a read)
   * - ``rss_sram_2p64x64``
     - one ``fakeregfile_64x64``
     - ``read``, ``raddr[5:0]``, ``rdata[63:0]``; ``write``,
       ``waddr[5:0]``, ``wdata[63:0]``
   * - ``rss_sram_2p128x64``
     - ``fakeregfile_128x64`` as ``u_macro_lo`` (bits 63 to 0) and
       ``u_macro_hi``
     - ``read``, ``raddr[6:0]``, ``rdata[127:0]``; ``write``,
       ``waddr[6:0]``, ``wdata[127:0]``

Each wrapper also has ``clk``, ``test_mode``, ``scan_en``, the MBIST bus
and its fail records. With ``test_mode`` high its read data comes from a
register that loads the write data, so that no unknown macro output
reaches a scan flip-flop.
