Slice unit interfaces
=====================

The units of ``mle_slice`` talk over the signals below. All run on ``clk``
with the synchronous reset ``rst_n`` but the ring side of ``ring_node``.
A ``*_valid``/``*_ready`` pair transfers on an edge where both are high, and
``valid`` with its data holds until then. A ``*_done`` or error signal is a
one-cycle pulse. The memory wrappers are instantiated in ``mle_slice`` as
``u_mi``, ``u_ds``, ``u_lk``, ``u_ct`` and ``u_tc``, each with ports ``clk``,
``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``, and read data valid in the
cycle after ``ce``. A unit that owns a memory has ports named after it, for
example ``mi_ce``, ``mi_we``, ``mi_addr``, ``mi_wdata`` and ``mi_rdata`` in
``walk``, and ``ds_*``, ``lk_*``, ``ct_*`` and ``tc_*`` alike. The sizing
parameter ``NUM_CTX`` (default 32) is passed from ``mle_slice`` to ``walk``,
``ctx_table`` and ``append_unit``. Shared codes are in the package
``mle_pkg``. Instances in ``mle_slice`` are named ``u_slice_in``,
``u_append``, ``u_walk`` (which holds ``u_ctx``), ``u_desc``, ``u_ctr``,
``u_slice_out`` and ``u_ring``.

.. list-table:: FIFO outputs of ``slice_in`` (show-ahead)
   :header-rows: 1

   * - signals
     - to
   * - ``hdr_q_valid``, ``hdr_q_data[191:0]``, ``hdr_q_ready``
     - ``walk``
   * - ``app_q_valid``, ``app_q_data[271:0]``, ``app_q_ready``
     - ``append_unit`` (list appends)
   * - ``cap_q_valid``, ``cap_q_data[271:0]``, ``cap_q_ready``
     - ``append_unit`` (trigger appends, counter sets and unknown kinds)
   * - ``ev_q_valid``, ``ev_q_data[47:0]``, ``ev_q_ready``
     - ``ctr_engine``
   * - ``lev_q_valid``, ``lev_q_data[47:0]``, ``lev_q_ready``
     - ``ctr_engine``

``hdr_q_valid`` stays low while a list append that reached the slice before
the head put, or in the same cycle, has not been applied. ``append_unit``
pulses ``list_done`` back to ``slice_in`` when the oldest list append leaves
(taken or refused by ``walk``, or refused for its context index).

.. list-table:: List appends, ``append_unit`` to ``walk``
   :header-rows: 1

   * - signal
     - description
   * - ``list_valid``, ``list_ready``
     - handshake
   * - ``list_context[5:0]``
     - context index, already checked against ``NUM_CTX``
   * - ``list_entry[7:0]``, ``list_use_once``
     - new entry and its kind
   * - ``list_match[63:0]``, ``list_ignore[63:0]``
     - match word
   * - ``list_base[47:0]``, ``list_size[31:0]``
     - descriptor (offset zero)

.. list-table:: Counter requests, ``append_unit`` to ``ctr_engine``
   :header-rows: 1

   * - signal
     - description
   * - ``cop_valid``, ``cop_ready``
     - handshake
   * - ``cop_set``
     - 1 for a counter set, 0 for a trigger append
   * - ``cop_counter[7:0]``
     - counter slot, already checked to be below 256
   * - ``cop_slot[7:0]``, ``cop_pred[7:0]``, ``cop_at_head``
     - trigger slot, predecessor slot, insert at head
   * - ``cop_value[26:0]``
     - threshold or count
   * - ``cop_command[127:0]``
     - command of a trigger append

.. list-table:: Walk to ``desc_update``
   :header-rows: 1

   * - signal
     - description
   * - ``dop_valid``, ``dop_ready``
     - handshake
   * - ``dop_kind[1:0]``
     - 0 hit, 1 result without a hit (status given), 2 descriptor write of a
       list append, 3 ring read of ``u_ds``
   * - ``dop_entry[7:0]``
     - entry
   * - ``dop_status[3:0]``
     - status of a kind-1 result
   * - ``dop_length[31:0]``, ``dop_tag[31:0]``, ``dop_unlinked``
     - header fields and unlink flag for a result
   * - ``dop_base[47:0]``, ``dop_size[31:0]``
     - descriptor of a kind-2 write

.. list-table:: Results and commands to ``slice_out``
   :header-rows: 1

   * - signals
     - from
   * - ``rq_valid``, ``rq_ready``, ``rq_data[127:0]``
     - ``desc_update``, a finished result
   * - ``fire_valid``, ``fire_data[127:0]``
     - ``ctr_engine``, a fired command; no ready, since ``ctr_engine`` fires
       only against a credit that it counts from ``cmd_credit``

.. list-table:: Ring register access, ``ring_node`` core side
   :header-rows: 1

   * - signals
     - description
   * - ``wrd_valid``, ``wrd_ready``, ``wrd_mem[1:0]``, ``wrd_index[7:0]``
     - read of ``u_mi`` (0), ``u_ds`` (1) or ``u_lk`` (2), into ``walk``
   * - ``wrd_done``, ``wrd_data[127:0]``
     - from ``walk`` for ``u_mi`` and ``u_lk``
   * - ``drd_done``, ``drd_data[127:0]``
     - from ``desc_update`` for ``u_ds``
   * - ``crd_valid``, ``crd_ready``, ``crd_mem``, ``crd_index[7:0]``
     - read of ``u_ct`` (0) or ``u_tc`` (1), into ``ctr_engine``
   * - ``crd_done``, ``crd_data[127:0]``
     - from ``ctr_engine``
   * - ``ctx_rd_index[5:0]``, ``ctx_rd_state[17:0]``
     - combinational read of a context, layout of ``CTX_STATE``
   * - ``inuse_rd_index[7:0]``, ``inuse_rd_bit``
     - combinational read of an entry's in-use bit, from ``walk``
   * - ``slot_rd_index[7:0]``, ``slot_rd_state[2:0]``
     - combinational read of a slot's kind and pending bit, from
       ``ctr_engine``
   * - ``err_portal``, ``err_walk``
     - from ``walk``
   * - ``err_event``
     - from ``ctr_engine``
   * - ``err_append_walk``, ``err_append_ctr``, ``err_append_decode``
     - from ``walk``, ``ctr_engine`` and ``append_unit``; two can come in one
       cycle, and the count adds both
