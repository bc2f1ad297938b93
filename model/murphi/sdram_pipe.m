-- Command pipeline of sdram_ctrl, one rule per clock edge, at the smallest
-- size at which a stream, an aux access, a refresh and the next bank's
-- activation collide.

const
  -- one run per value, each short enough for its liveness proof:
  -- 0 streams against refresh, abort, peer reset and reinit,
  -- 1 a stream against aux commands,
  -- 2 aux commands against refresh, peer reset and reinit, with no stream
  RUN: 0;
  WITH_AUX: RUN != 0;
  WITH_ABORT: RUN = 0;
  WITH_PEER: RUN != 1;
  WITH_REINIT: RUN != 1;
  WITH_REFRESH: RUN != 1;

  -- 0 drops the aux command on a reinit, to show the check failing
  REINIT_KEEPS_AUX: 1;

  NB: 2;                -- banks
  NR: 2;                -- rows
  NC: 2;                -- bursts per row
  NA: 8;                -- burst addresses, column low, bank, row high

  -- bursts longer than the command spacing in run 0, so that the READ to
  -- READ and READ to PRECHARGE timers are checked, and a CAS latency of 3
  -- with aux commands, so that READ to WRITE is
  BL: RUN = 0 ? 5 : 1;
  CL: RUN = 0 ? 1 : 3;
  RXL: CL + 2;          -- issue to first word at the receiver

  SPACING: 4;           -- issue cycles from one command to the next
  T_RCD: 3;
  T_RP: 2;
  T_RAS: 5;
  T_RC: 7;
  T_RRD: 2;
  T_RFC: 5;
  T_WR: 2;
  T_MRD: 2;
  T_CCD: BL;
  T_RTP: BL;
  T_RTW: BL + CL + 1;

  -- a READ or WRITE may follow its own requester's ACTIVE, and AUTO REFRESH
  -- a PRECHARGE ALL, one cycle sooner where the timing allows it
  FOLLOW_ACT: T_RCD <= SPACING - 1;
  FOLLOW_PRE: T_RP <= SPACING - 1;

  SCAP: 2;              -- stream FIFO entries, one per burst
  ACAP: 2 * BL;         -- aux return words
  MAXLEN: 3;            -- bursts per stream command
  AGE_MAX: 8;
  WAIT_MAX: 8;

  -- PRECHARGE ALL waits for the slowest bank timer or the spacing, AUTO
  -- REFRESH for tRP or the spacing, less the follow-up cycle
  PRE_SPAN: T_RTP > T_RAS ? (T_RTP > SPACING ? T_RTP : SPACING) : (T_RAS > SPACING ? T_RAS : SPACING);
  REF_LIMIT: PRE_SPAN + (FOLLOW_PRE ? SPACING - 1 : (T_RP > SPACING ? T_RP : SPACING));

type
  addr_t: 0..NA-1;
  bank_t: 0..NB-1;
  row_t: 0..NR-1;
  wait_t: 0..WAIT_MAX;
  age_t: 0..AGE_MAX;
  len_t: 0..MAXLEN;
  word_t: 0..BL-1;
  scount_t: 0..SCAP+2;
  acount_t: 0..ACAP+BL;
  refage_t: 0..REF_LIMIT+1;

  mode_t: enum {M_CLOSE, M_REF1, M_REF2, M_MODE, M_RUN};
  cmd_t: enum {C_NOP, C_ACT, C_READ, C_WRITE, C_PRE, C_PREALL, C_REF, C_MRS};
  owner_t: enum {O_STREAM, O_AUX};
  from_t: enum {F_MAINT, F_STREAM, F_AUX, F_LOOK};
  tag_t: enum {NONE, STREAM, AUX};
  flags_t: array[bank_t] of boolean;

  bank_r: record
    open: boolean;
    row: row_t;
    act_wait: wait_t;
    pre_wait: wait_t;
    col_wait: wait_t;
  end;

  device_r: record
    open: boolean;
    row: row_t;
    since_act: age_t;
    since_pre: age_t;
    since_read: age_t;
    since_write: age_t;
  end;

var
  -- sequencing, bank table and timers
  mode: mode_t;
  refresh_pending: boolean;
  bank: array[bank_t] of bank_r;
  rrd_wait: wait_t;
  ccd_wait: wait_t;
  rtw_wait: wait_t;
  turn: owner_t;

  -- registered inputs
  abort_q: boolean;
  peer_reset_q: boolean;
  reinit_q: boolean;
  sfifo_free_q: scount_t;
  aret_free_q: acount_t;

  -- snapshot
  stream_read_ok: flags_t;
  stream_pre_ok: flags_t;
  aux_column_ok: flags_t;
  aux_pre_ok: flags_t;
  look_pre_ok: flags_t;
  act_ok: flags_t;
  ccd_ok: boolean;
  rtw_ok: boolean;
  all_pre_ok: boolean;
  all_act_ok: boolean;
  stream_active_q: boolean;
  aux_active_q: boolean;
  stream_credit_q: boolean;
  aux_credit_q: boolean;
  stream_at_last_q: boolean;

  -- S1
  s1_maintenance: boolean;
  s1_maintenance_cmd: cmd_t;
  s1_head: from_t;
  s1_head_cmd: cmd_t;
  s1_look_cmd: cmd_t;
  s1_look_clear: boolean;
  s1_look_addr: addr_t;
  follow_stream_1: boolean;
  follow_stream_2: boolean;
  follow_aux_1: boolean;
  follow_aux_2: boolean;
  pre_all_1: boolean;
  follow_refresh_2: boolean;

  -- S2, the plan issued in the next cycle
  plan_cmd: cmd_t;
  plan_from: from_t;
  plan_bank: bank_t;
  plan_row: row_t;
  issued_1: boolean;
  issued_2: boolean;
  stream_gate: boolean;
  aux_gate: boolean;

  -- stream
  stream_active: boolean;
  stream_burst: addr_t;
  stream_last: addr_t;
  stream_reserved: scount_t;
  stream_release: boolean;
  look_more: boolean;
  look_addr: addr_t;
  look_more_d: boolean;
  look_addr_d: addr_t;
  scmd_hold_valid: boolean;
  scmd_hold_ready: boolean;
  scmd_hold_start: addr_t;
  scmd_hold_len: len_t;

  -- aux command
  aux_active: boolean;
  aux_write: boolean;
  aux_addr: addr_t;
  aux_reserved: acount_t;
  aux_release: boolean;
  acmd_hold_valid: boolean;
  acmd_hold_ready: boolean;
  acmd_hold_write: boolean;
  acmd_hold_addr: addr_t;
  aux_owed: 0..3;

  -- receive path and status
  rx_tag: array[1..RXL] of tag_t;
  rcv: tag_t;
  rcv_word: word_t;
  stream_write: boolean;
  aux_write_back: boolean;
  abort_ack: boolean;
  idle: boolean;

  -- environment
  scmd_valid: boolean;
  scmd_start: addr_t;
  scmd_len: len_t;
  acmd_valid: boolean;
  acmd_write: boolean;
  acmd_addr: addr_t;
  abort_req: boolean;
  peer_reset: boolean;
  reinit: boolean;
  sfifo_count: scount_t;
  sfifo_free: scount_t;
  aret_count: acount_t;
  aret_free: acount_t;

  -- device and checker
  device: array[bank_t] of device_r;
  since_act_any: age_t;
  since_read_any: age_t;
  since_ref: age_t;
  since_mrs: age_t;
  mode_set: boolean;
  ref_age: refage_t;
  check_next: addr_t;
  check_left: len_t;

function bank_of(a: addr_t): bank_t;
begin
  return (a / NC) % NB;
end;

function row_of(a: addr_t): row_t;
begin
  return a / (NC * NB);
end;

function max_wait(x: wait_t; y: wait_t): wait_t;
begin
  if x > y then return x; else return y; endif;
end;

function dec(x: wait_t): wait_t;
begin
  if x > 0 then return x - 1; else return 0; endif;
end;

function age(x: age_t; limit: age_t): age_t;
begin
  if x < limit then return x + 1; else return limit; endif;
end;

-- a timer flag taken SPACING - 1 cycles ahead reads zero at issue, because
-- no command can be issued in between
function ready_at_issue(x: wait_t): boolean;
begin
  return x <= SPACING - 1;
end;

function any_open(): boolean;
begin
  for b: bank_t do
    if bank[b].open then return true; endif;
  endfor;
  return false;
end;

function stream_in_flight(): boolean;
begin
  if stream_write | rcv = STREAM then return true; endif;
  for i: 1..RXL do
    if rx_tag[i] = STREAM then return true; endif;
  endfor;
  return false;
end;

function read_in_flight(): boolean;
begin
  if stream_write | aux_write_back | rcv != NONE then return true; endif;
  for i: 1..RXL do
    if rx_tag[i] != NONE then return true; endif;
  endfor;
  return false;
end;

-- device side checks of every command, against its own clocks

procedure device_command(cmd: cmd_t; b: bank_t; r: row_t);
begin
  if cmd = C_NOP then return; endif;
  assert since_mrs >= T_MRD "command within tMRD";
  assert since_ref >= T_RFC "command within tRFC";

  switch cmd
  case C_ACT:
    assert mode_set "ACTIVE before mode register set";
    assert !device[b].open "ACTIVE to an open bank";
    assert device[b].since_pre >= T_RP "tRP";
    assert device[b].since_act >= T_RC "tRC";
    assert since_act_any >= T_RRD "tRRD";
    device[b].open := true;
    device[b].row := r;
    device[b].since_act := 0;
    since_act_any := 0;

  case C_READ:
    assert device[b].open "READ to a closed bank";
    assert device[b].since_act >= T_RCD "tRCD before READ";
    assert since_read_any >= T_CCD "READ cuts a burst";
    assert device[b].row = r "READ to another row";
    device[b].since_read := 0;
    since_read_any := 0;

  case C_WRITE:
    assert device[b].open "WRITE to a closed bank";
    assert device[b].since_act >= T_RCD "tRCD before WRITE";
    assert device[b].row = r "WRITE to another row";
    assert since_read_any >= T_RTW "WRITE drives the bus under read data";
    device[b].since_write := 0;

  case C_PRE:
    if device[b].open then
      assert device[b].since_act >= T_RAS "tRAS";
      assert device[b].since_read >= T_RTP "PRECHARGE cuts a burst";
      assert device[b].since_write >= T_WR "tWR";
    endif;
    device[b].open := false;
    undefine device[b].row;
    device[b].since_pre := 0;

  case C_PREALL:
    for i: bank_t do
      if device[i].open then
        assert device[i].since_act >= T_RAS "tRAS";
        assert device[i].since_read >= T_RTP "PRECHARGE cuts a burst";
        assert device[i].since_write >= T_WR "tWR";
      endif;
      device[i].open := false;
      undefine device[i].row;
      device[i].since_pre := 0;
    endfor;

  case C_REF:
    for i: bank_t do
      assert !device[i].open "REFRESH with an open bank";
      assert device[i].since_pre >= T_RP "tRP before REFRESH";
    endfor;
    since_ref := 0;

  case C_MRS:
    for i: bank_t do
      assert !device[i].open "MODE REGISTER SET with an open bank";
      assert device[i].since_pre >= T_RP "tRP before MODE REGISTER SET";
    endfor;
    since_mrs := 0;
    mode_set := true;
  endswitch;
end;

procedure age_device();
begin
  for i: bank_t do
    device[i].since_act := age(device[i].since_act, T_RC);
    device[i].since_pre := age(device[i].since_pre, T_RP);
    device[i].since_read := age(device[i].since_read, T_RTP);
    device[i].since_write := age(device[i].since_write, T_WR);
  endfor;
  since_act_any := age(since_act_any, T_RRD);
  since_read_any := age(since_read_any, T_RTW);
  since_ref := age(since_ref, T_RFC);
  since_mrs := age(since_mrs, T_MRD);
end;

procedure drop_stream();
begin
  stream_active := false;
  undefine stream_burst;
  undefine stream_last;
  check_left := 0;
  undefine check_next;
end;

procedure drop_aux();
begin
  aux_active := false;
  undefine aux_write;
  undefine aux_addr;
end;

procedure drop_stream_hold();
begin
  scmd_hold_valid := false;
  scmd_hold_ready := false;
  undefine scmd_hold_start;
  undefine scmd_hold_len;
end;

procedure drop_aux_hold();
begin
  acmd_hold_valid := false;
  acmd_hold_ready := false;
  undefine acmd_hold_write;
  undefine acmd_hold_addr;
end;

-- one rising edge of clk_sdram

procedure clock();
var
  cmd: cmd_t;
  issue_stream: boolean;
  issue_aux: boolean;
  stop: boolean;
  running: boolean;

  next_stream_read_ok: flags_t;
  next_stream_pre_ok: flags_t;
  next_aux_column_ok: flags_t;
  next_aux_pre_ok: flags_t;
  next_look_pre_ok: flags_t;
  next_act_ok: flags_t;
  next_all_pre_ok: boolean;
  next_all_act_ok: boolean;
  next_ccd_ok: boolean;
  next_rtw_ok: boolean;
  next_stream_active_q: boolean;
  next_aux_active_q: boolean;
  next_stream_credit_q: boolean;
  next_aux_credit_q: boolean;
  next_stream_at_last_q: boolean;
  scmd_hold_was_valid: boolean;
  acmd_hold_was_valid: boolean;

  next_s1_maintenance: boolean;
  next_s1_maintenance_cmd: cmd_t;
  next_s1_head: from_t;
  next_s1_head_cmd: cmd_t;
  head_bank: bank_t;
  next_s1_look_cmd: cmd_t;
  next_s1_look_clear: boolean;
  next_s1_look_addr: addr_t;
  stream_ok: boolean;
  aux_ok: boolean;
  head_stream: boolean;
  head_aux: boolean;
  b: bank_t;
  look_bank: bank_t;

  next_plan_cmd: cmd_t;
  next_plan_from: from_t;
  next_plan_bank: bank_t;
  next_plan_row: row_t;
  settled: boolean;
  quiet: boolean;
  follow: boolean;

  next_abort_ack: boolean;
  next_idle: boolean;
  next_look_more: boolean;
  next_look_addr: addr_t;
  stream_done: boolean;
  aux_retire: boolean;
  stream_start: boolean;
  aux_take: boolean;
begin
  stop := abort_q | peer_reset_q;
  running := mode = M_RUN;
  scmd_hold_was_valid := scmd_hold_valid;
  acmd_hold_was_valid := acmd_hold_valid;

  -- issue, with no gating
  cmd := plan_cmd;
  issue_stream := cmd = C_READ & plan_from = F_STREAM;
  issue_aux := (cmd = C_READ | cmd = C_WRITE) & plan_from = F_AUX;

  -- snapshot of this cycle
  for i: bank_t do
    next_stream_read_ok[i] := false;
    next_stream_pre_ok[i] := false;
    next_aux_column_ok[i] := false;
    next_aux_pre_ok[i] := false;
    next_look_pre_ok[i] := false;
    if bank[i].open then
      if stream_active then
        next_stream_read_ok[i] := bank[i].row = row_of(stream_burst) & ready_at_issue(bank[i].col_wait);
        next_stream_pre_ok[i] := bank[i].row != row_of(stream_burst) & ready_at_issue(bank[i].pre_wait);
      endif;
      if aux_active then
        next_aux_column_ok[i] := bank[i].row = row_of(aux_addr) & ready_at_issue(bank[i].col_wait);
        next_aux_pre_ok[i] := bank[i].row != row_of(aux_addr) & ready_at_issue(bank[i].pre_wait);
      endif;
      if look_more then
        next_look_pre_ok[i] := bank[i].row != row_of(look_addr) & ready_at_issue(bank[i].pre_wait);
      endif;
    endif;
    next_act_ok[i] := !bank[i].open & ready_at_issue(bank[i].act_wait) & ready_at_issue(rrd_wait);
  endfor;
  next_all_pre_ok := true;
  next_all_act_ok := true;
  for i: bank_t do
    if !ready_at_issue(bank[i].pre_wait) then next_all_pre_ok := false; endif;
    if !ready_at_issue(bank[i].act_wait) then next_all_act_ok := false; endif;
  endfor;
  next_ccd_ok := ready_at_issue(ccd_wait);
  next_rtw_ok := ready_at_issue(rtw_wait);
  next_stream_active_q := stream_active;
  next_aux_active_q := aux_active;
  next_stream_credit_q := sfifo_free_q >= stream_reserved + 2;
  next_aux_credit_q := aret_free_q >= aux_reserved + 2 * BL;
  next_stream_at_last_q := stream_active & stream_burst = stream_last;

  -- S1, per-requester action and head choice from the snapshot of the last cycle
  next_s1_maintenance := false;
  next_s1_maintenance_cmd := C_NOP;
  next_s1_head := F_MAINT;
  next_s1_head_cmd := C_NOP;
  next_s1_look_cmd := C_NOP;
  next_s1_look_clear := false;
  undefine next_s1_look_addr;
  if !reinit_q then
    next_s1_maintenance := !running | refresh_pending;
    switch mode
    case M_CLOSE:
      -- a reinit can land inside tRFC, so PRECHARGE ALL waits for the
      -- ACTIVE timers too
      if all_pre_ok & all_act_ok then next_s1_maintenance_cmd := C_PREALL; endif;
    case M_REF1, M_REF2:
      if all_act_ok then next_s1_maintenance_cmd := C_REF; endif;
    case M_MODE:
      if all_act_ok then next_s1_maintenance_cmd := C_MRS; endif;
    case M_RUN:
      if any_open() then
        if all_pre_ok then next_s1_maintenance_cmd := C_PREALL; endif;
      elsif all_act_ok then
        next_s1_maintenance_cmd := C_REF;
      endif;
    endswitch;

    stream_ok := stream_active_q & stream_credit_q & !stop;
    aux_ok := aux_active_q & ((aux_active & aux_write) | aux_credit_q);
    head_stream := stream_ok & (turn = O_STREAM | !aux_ok);
    head_aux := aux_ok & !head_stream;

    -- the RTL also decodes a requester that left in the last cycle from its
    -- stale address, and the S2 gate blocks that plan, so the model leaves it
    -- as a NOP
    if head_stream & stream_active then
      b := bank_of(stream_burst);
      next_s1_head := F_STREAM;
      head_bank := b;
      if (stream_read_ok[b] | follow_stream_1) & ccd_ok then
        next_s1_head_cmd := C_READ;
      elsif stream_pre_ok[b] & !follow_stream_1 then
        next_s1_head_cmd := C_PRE;
      elsif act_ok[b] & !follow_stream_1 then
        next_s1_head_cmd := C_ACT;
      endif;
    elsif head_aux & aux_active then
      b := bank_of(aux_addr);
      next_s1_head := F_AUX;
      head_bank := b;
      if (aux_column_ok[b] | follow_aux_1) & aux_write & rtw_ok then
        next_s1_head_cmd := C_WRITE;
      elsif (aux_column_ok[b] | follow_aux_1) & !aux_write & ccd_ok then
        next_s1_head_cmd := C_READ;
      elsif aux_pre_ok[b] & !follow_aux_1 then
        next_s1_head_cmd := C_PRE;
      elsif act_ok[b] & !follow_aux_1 then
        next_s1_head_cmd := C_ACT;
      endif;
    endif;

    if stream_active_q & !stop & look_more_d then
      look_bank := bank_of(look_addr_d);
      if look_pre_ok[look_bank] then
        next_s1_look_cmd := C_PRE;
      elsif act_ok[look_bank] then
        next_s1_look_cmd := C_ACT;
      endif;
      if next_s1_look_cmd != C_NOP then
        next_s1_look_clear := true;
        next_s1_look_addr := look_addr_d;
        if next_s1_head != F_MAINT then
          next_s1_look_clear := look_bank != head_bank;
        endif;
      endif;
    endif;
  endif;

  -- S2, priority and kills
  settled := plan_cmd = C_NOP & !issued_1 & !reinit_q;
  quiet := settled & !issued_2;
  next_plan_cmd := C_NOP;
  next_plan_from := F_MAINT;
  if s1_maintenance then
    if settled & (!issued_2 | (follow_refresh_2 & s1_maintenance_cmd = C_REF)) then
      next_plan_cmd := s1_maintenance_cmd;
    endif;

  -- the gates are a cycle old, and the RTL predicts the refresh flag of this
  -- cycle from its interval counter, which the model reads directly
  elsif !refresh_pending then
    if s1_head_cmd != C_NOP then
      follow := s1_head_cmd = C_READ | s1_head_cmd = C_WRITE;
      if s1_head = F_STREAM then
        follow := follow & follow_stream_2;
        if stream_gate & settled & (!issued_2 | follow) then
          next_plan_cmd := s1_head_cmd;
          next_plan_from := F_STREAM;
          next_plan_bank := bank_of(stream_burst);
          next_plan_row := row_of(stream_burst);
        endif;
      else
        follow := follow & follow_aux_2;
        if aux_gate & settled & (!issued_2 | follow) then
          next_plan_cmd := s1_head_cmd;
          next_plan_from := F_AUX;
          next_plan_bank := bank_of(aux_addr);
          next_plan_row := row_of(aux_addr);
        endif;
      endif;

    -- bank and row come from the look-ahead registers of this cycle, not
    -- those that S1 checked
    elsif s1_look_cmd != C_NOP & s1_look_clear & quiet & stream_gate then
      next_plan_cmd := s1_look_cmd;
      next_plan_from := F_LOOK;
      next_plan_bank := bank_of(s1_look_addr);
      next_plan_row := row_of(s1_look_addr);
    endif;
  endif;

  -- status flops
  next_abort_ack := abort_q & !stream_active & stream_reserved = 0 & !issue_stream & !scmd_hold_valid;
  next_idle := !stream_active & !aux_active & stream_reserved = 0 & aux_reserved = 0 &
            !(cmd = C_READ) & !scmd_hold_valid & !acmd_hold_valid;

  -- look-ahead, one cycle behind the stream address
  next_look_more := false;
  if stream_active then
    next_look_more := stream_last / NC > stream_burst / NC;
  endif;
  if stream_active then
    next_look_addr := ((stream_burst / NC + 1) * NC) % NA;
  endif;

  -- the device sees the command
  age_device();
  if cmd = C_ACT | cmd = C_READ | cmd = C_WRITE then
    device_command(cmd, plan_bank, plan_row);
  elsif cmd = C_PRE then
    device_command(cmd, plan_bank, 0);
  else
    device_command(cmd, 0, 0);
  endif;

  if issue_stream & stream_active then
    assert check_left > 0 & stream_burst = check_next "stream burst out of sequence";
    check_left := check_left - 1;
    if check_left > 0 then check_next := check_next + 1; else undefine check_next; endif;
  endif;

  -- credit of last edge's landed words, then this edge's FIFO writes
  if stream_release then stream_reserved := stream_reserved - 1; endif;
  if aux_release then aux_reserved := aux_reserved - 1; endif;
  stream_release := stream_write;
  aux_release := aux_write_back;
  if stream_write & !peer_reset_q then
    assert sfifo_count < SCAP "stream FIFO overflow";
    sfifo_count := sfifo_count + 1;
  endif;
  if aux_write_back & !peer_reset_q then
    assert aret_count < ACAP "aux return FIFO overflow";
    aret_count := aret_count + 1;
  endif;

  -- receive path
  stream_write := false;
  aux_write_back := false;
  if rcv != NONE then
    if rcv = AUX then
      aux_write_back := true;
    elsif rcv_word = BL-1 then
      stream_write := true;
    endif;
    if rcv_word = BL-1 then
      rcv := NONE;
      undefine rcv_word;
    else
      rcv_word := rcv_word + 1;
    endif;
  endif;
  if rx_tag[1] != NONE then
    assert rcv = NONE "two bursts on the data bus";
    rcv := rx_tag[1];
    rcv_word := 0;
  endif;
  for i := 1 to RXL-1 do
    rx_tag[i] := rx_tag[i+1];
  endfor;
  if issue_stream then
    rx_tag[RXL] := STREAM;
  elsif issue_aux & cmd = C_READ then
    rx_tag[RXL] := AUX;
  else
    rx_tag[RXL] := NONE;
  endif;

  -- free counts: the FIFO's own output, then its registered copy
  sfifo_free_q := sfifo_free;
  aret_free_q := aret_free;
  sfifo_free := SCAP - sfifo_count;
  aret_free := ACAP - aret_count;

  -- bank table and timers
  for i: bank_t do
    bank[i].act_wait := dec(bank[i].act_wait);
    bank[i].pre_wait := dec(bank[i].pre_wait);
    bank[i].col_wait := dec(bank[i].col_wait);
  endfor;
  rrd_wait := dec(rrd_wait);
  ccd_wait := dec(ccd_wait);
  rtw_wait := dec(rtw_wait);

  switch cmd
  case C_ACT:
    bank[plan_bank].open := true;
    bank[plan_bank].row := plan_row;
    bank[plan_bank].act_wait := max_wait(bank[plan_bank].act_wait, T_RC - 1);
    bank[plan_bank].pre_wait := max_wait(bank[plan_bank].pre_wait, T_RAS - 1);
    bank[plan_bank].col_wait := max_wait(bank[plan_bank].col_wait, T_RCD - 1);
    rrd_wait := max_wait(rrd_wait, T_RRD - 1);
  case C_READ:
    bank[plan_bank].pre_wait := max_wait(bank[plan_bank].pre_wait, T_RTP - 1);
    ccd_wait := max_wait(ccd_wait, T_CCD - 1);
    rtw_wait := max_wait(rtw_wait, T_RTW - 1);
  case C_WRITE:
    bank[plan_bank].pre_wait := max_wait(bank[plan_bank].pre_wait, T_WR - 1);
  case C_PRE:
    bank[plan_bank].open := false;
    undefine bank[plan_bank].row;
    bank[plan_bank].act_wait := max_wait(bank[plan_bank].act_wait, T_RP - 1);
  case C_PREALL:
    for i: bank_t do
      bank[i].open := false;
      undefine bank[i].row;
      bank[i].act_wait := max_wait(bank[i].act_wait, T_RP - 1);
    endfor;
  case C_REF:
    for i: bank_t do
      bank[i].act_wait := max_wait(bank[i].act_wait, T_RFC - 1);
    endfor;
  endswitch;

  -- sequencing
  if running & cmd = C_REF then refresh_pending := false; endif;
  if reinit_q then
    mode := M_CLOSE;
  else
    switch mode
    case M_CLOSE: if cmd = C_PREALL then mode := M_REF1; endif;
    case M_REF1: if cmd = C_REF then mode := M_REF2; endif;
    case M_REF2: if cmd = C_REF then mode := M_MODE; endif;
    case M_MODE: if cmd = C_MRS then mode := M_RUN; endif;
    else
    endswitch;
  endif;

  if issue_stream then turn := O_AUX; elsif issue_aux then turn := O_STREAM; endif;

  -- stream. A READ planned before an abort reached the gate is issued after
  -- the stream was dropped, and only reserves its credit.
  stream_done := false;
  if issue_stream then
    stream_reserved := stream_reserved + 1;
  endif;
  if issue_stream & stream_active then
    if stream_at_last_q then
      assert check_left = 0 "stream ended before its last burst";
      stream_done := true;
    else
      stream_burst := stream_burst + 1;
    endif;
  endif;
  stream_start := scmd_hold_ready & !stream_active & running & !stop & !reinit_q;
  if stop | reinit_q | stream_done then
    drop_stream();
  endif;
  if stream_start then
    stream_active := true;
    stream_burst := scmd_hold_start;
    stream_last := scmd_hold_start + scmd_hold_len - 1;
    check_next := scmd_hold_start;
    check_left := scmd_hold_len;
    drop_stream_hold();
  endif;

  -- aux command, the next one taken in the edge that retires the current one. A reinit keeps the
  -- command, and it is issued once the mode register is loaded again.
  aux_retire := issue_aux;
  if issue_aux & cmd = C_READ then aux_reserved := aux_reserved + BL; endif;
  aux_take := acmd_hold_ready & running & !reinit_q & !peer_reset_q & (!aux_active | aux_retire);
  if aux_active & (issue_aux | peer_reset_q) then
    aux_owed := aux_owed - 1;
  endif;
  if peer_reset_q | (reinit_q & REINIT_KEEPS_AUX = 0) | aux_retire then
    drop_aux();
  endif;
  if aux_take then
    aux_active := true;
    aux_write := acmd_hold_write;
    aux_addr := acmd_hold_addr;
    drop_aux_hold();
  endif;

  -- command holds. An abort pops and drops every command offered, a peer
  -- reset pops nothing because the engine side clears its own FIFO.
  if stop then
    drop_stream_hold();
  elsif scmd_hold_valid then
    scmd_hold_ready := true;
  endif;
  if !scmd_hold_was_valid & !peer_reset_q & scmd_valid then
    if !stop then
      scmd_hold_valid := true;
      scmd_hold_start := scmd_start;
      scmd_hold_len := scmd_len;
    endif;
    scmd_valid := false;
    undefine scmd_start;
    undefine scmd_len;
  endif;

  if peer_reset_q then
    if acmd_hold_valid then aux_owed := aux_owed - 1; endif;
    drop_aux_hold();
  elsif acmd_hold_valid then
    acmd_hold_ready := true;
  endif;
  if !acmd_hold_was_valid & !peer_reset_q & acmd_valid then
    acmd_hold_valid := true;
    acmd_hold_write := acmd_write;
    acmd_hold_addr := acmd_addr;
    acmd_valid := false;
    undefine acmd_write;
    undefine acmd_addr;
  endif;

  -- pipeline registers
  stream_read_ok := next_stream_read_ok;
  stream_pre_ok := next_stream_pre_ok;
  aux_column_ok := next_aux_column_ok;
  aux_pre_ok := next_aux_pre_ok;
  look_pre_ok := next_look_pre_ok;
  act_ok := next_act_ok;
  ccd_ok := next_ccd_ok;
  rtw_ok := next_rtw_ok;
  all_pre_ok := next_all_pre_ok;
  all_act_ok := next_all_act_ok;
  stream_active_q := next_stream_active_q;
  aux_active_q := next_aux_active_q;
  stream_credit_q := next_stream_credit_q;
  aux_credit_q := next_aux_credit_q;
  stream_at_last_q := next_stream_at_last_q;

  s1_maintenance := next_s1_maintenance;
  s1_maintenance_cmd := next_s1_maintenance_cmd;
  s1_head := next_s1_head;
  s1_head_cmd := next_s1_head_cmd;
  s1_look_cmd := next_s1_look_cmd;
  s1_look_clear := next_s1_look_clear;
  if !isundefined(next_s1_look_addr) then s1_look_addr := next_s1_look_addr; else undefine s1_look_addr; endif;
  follow_stream_2 := follow_stream_1;
  follow_aux_2 := follow_aux_1;
  follow_refresh_2 := FOLLOW_PRE & pre_all_1;
  follow_stream_1 := FOLLOW_ACT & cmd = C_ACT & plan_from = F_STREAM;
  follow_aux_1 := FOLLOW_ACT & cmd = C_ACT & plan_from = F_AUX;
  pre_all_1 := cmd = C_PREALL;

  plan_cmd := next_plan_cmd;
  plan_from := next_plan_from;
  if next_plan_cmd = C_ACT | next_plan_cmd = C_READ | next_plan_cmd = C_WRITE | next_plan_cmd = C_PRE then
    plan_bank := next_plan_bank;
  else
    undefine plan_bank;
  endif;
  if next_plan_cmd = C_ACT | next_plan_cmd = C_READ | next_plan_cmd = C_WRITE then
    plan_row := next_plan_row;
  else
    undefine plan_row;
  endif;
  issued_2 := issued_1;
  issued_1 := cmd != C_NOP;

  stream_gate := running & !reinit_q & stream_active & !stop;
  aux_gate := running & !reinit_q & aux_active & !peer_reset_q;

  look_more_d := look_more;
  if !isundefined(look_addr) then look_addr_d := look_addr; else undefine look_addr_d; endif;
  look_more := next_look_more;
  if !isundefined(next_look_addr) then look_addr := next_look_addr; else undefine look_addr; endif;

  abort_ack := next_abort_ack;
  idle := next_idle;
  abort_q := abort_req;
  peer_reset_q := peer_reset;
  reinit_q := reinit;
  reinit := false;

  -- refresh deadline
  if refresh_pending & mode = M_RUN then
    if ref_age <= REF_LIMIT then ref_age := ref_age + 1; endif;
  else
    ref_age := 0;
  endif;
end;

startstate "power-up wait over"
begin
  mode := M_CLOSE;
  refresh_pending := false;
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].act_wait := 0;
    bank[b].pre_wait := 0;
    bank[b].col_wait := 0;
    device[b].open := false;
    undefine device[b].row;
    device[b].since_act := T_RC;
    device[b].since_pre := T_RP;
    device[b].since_read := T_RTP;
    device[b].since_write := T_WR;
    stream_read_ok[b] := false;
    stream_pre_ok[b] := false;
    aux_column_ok[b] := false;
    aux_pre_ok[b] := false;
    look_pre_ok[b] := false;
    act_ok[b] := true;
  endfor;
  rrd_wait := 0;
  ccd_wait := 0;
  rtw_wait := 0;
  turn := O_STREAM;

  abort_q := false;
  peer_reset_q := false;
  reinit_q := false;
  sfifo_free_q := SCAP;
  aret_free_q := ACAP;

  ccd_ok := true;
  rtw_ok := true;
  all_pre_ok := true;
  all_act_ok := true;
  stream_active_q := false;
  aux_active_q := false;
  stream_credit_q := true;
  aux_credit_q := true;
  stream_at_last_q := false;

  s1_maintenance := false;
  s1_maintenance_cmd := C_NOP;
  s1_head := F_MAINT;
  s1_head_cmd := C_NOP;
  s1_look_cmd := C_NOP;
  s1_look_clear := false;
  undefine s1_look_addr;
  follow_stream_1 := false;
  follow_stream_2 := false;
  follow_aux_1 := false;
  follow_aux_2 := false;
  pre_all_1 := false;
  follow_refresh_2 := false;

  plan_cmd := C_NOP;
  plan_from := F_MAINT;
  undefine plan_bank;
  undefine plan_row;
  issued_1 := false;
  issued_2 := false;
  stream_gate := false;
  aux_gate := false;

  stream_active := false;
  undefine stream_burst;
  undefine stream_last;
  stream_reserved := 0;
  stream_release := false;
  look_more := false;
  undefine look_addr;
  look_more_d := false;
  undefine look_addr_d;
  scmd_hold_valid := false;
  scmd_hold_ready := false;
  undefine scmd_hold_start;
  undefine scmd_hold_len;

  aux_active := false;
  undefine aux_write;
  undefine aux_addr;
  aux_reserved := 0;
  aux_release := false;
  acmd_hold_valid := false;
  acmd_hold_ready := false;
  undefine acmd_hold_write;
  undefine acmd_hold_addr;
  aux_owed := 0;

  for i := 1 to RXL do
    rx_tag[i] := NONE;
  endfor;
  rcv := NONE;
  undefine rcv_word;
  stream_write := false;
  aux_write_back := false;
  abort_ack := false;
  idle := true;

  scmd_valid := false;
  undefine scmd_start;
  undefine scmd_len;
  acmd_valid := false;
  undefine acmd_write;
  undefine acmd_addr;
  abort_req := false;
  peer_reset := false;
  reinit := false;
  sfifo_count := 0;
  sfifo_free := SCAP;
  aret_count := 0;
  aret_free := ACAP;

  since_act_any := T_RRD;
  since_read_any := T_RTW;
  since_ref := T_RFC;
  since_mrs := T_MRD;
  mode_set := false;
  ref_age := 0;
  undefine check_next;
  check_left := 0;
end;

-- each rule below is one edge, and the environment changes at most one
-- input before it, so no state between two edges is stored

rule "clock"
  true
==>
begin
  clock();
end;

-- a stream starts on the last burst of the chunk of bank 0 or 1
ruleset start: addr_t; len: 1..MAXLEN do
  rule "stream command"
    !scmd_valid & start % NC = 1 & start < NC * NB &
    ((RUN = 0 & len != 2) | (RUN = 1 & start = 1 & len = 2))
  ==>
  begin
    scmd_valid := true;
    scmd_start := start;
    scmd_len := len;
    clock();
  end;
endruleset;

ruleset write: boolean do
  rule "aux command"
    WITH_AUX & !acmd_valid
  ==>
  begin
    acmd_valid := true;
    acmd_write := write;
    acmd_addr := NA - NC;
    aux_owed := aux_owed + 1;
    clock();
  end;
endruleset;

rule "stream FIFO read"
  sfifo_count > 0
==>
begin
  sfifo_count := sfifo_count - 1;
  clock();
end;

rule "aux return read"
  aret_count > 0
==>
begin
  aret_count := aret_count - 1;
  clock();
end;

rule "refresh tick"
  WITH_REFRESH & !refresh_pending & since_ref = T_RFC
==>
begin
  refresh_pending := true;
  clock();
end;

rule "abort raised"
  WITH_ABORT & !abort_req
==>
begin
  abort_req := true;
  clock();
end;

rule "abort released"
  abort_req & abort_ack
==>
begin
  abort_req := false;
  clock();
end;

rule "peer reset raised"
  WITH_PEER & !peer_reset
==>
begin
  peer_reset := true;
  clock();
end;

rule "peer reset released"
  peer_reset
==>
begin
  peer_reset := false;
  clock();
end;

rule "reinit"
  WITH_REINIT & mode = M_RUN & !reinit_q
==>
begin
  reinit := true;
  clock();
end;

-- properties

invariant "refresh deadline"
  ref_age <= REF_LIMIT;

invariant "ack only after the last burst landed"
  !abort_ack | (stream_reserved = 0 & !stream_in_flight() & !(plan_cmd = C_READ & plan_from = F_STREAM));

invariant "idle only with no read in flight"
  !idle | (!read_in_flight() & !(plan_cmd = C_READ));

invariant "stream credit covers every burst in flight"
  sfifo_count + stream_reserved <= SCAP + (stream_release ? 1 : 0);

invariant "aux credit covers every word in flight"
  aret_count + aux_reserved <= ACAP + (aux_release ? 1 : 0);

-- an aux command leaves only by its READ or WRITE, or by a peer reset
invariant "aux command lost"
  aux_owed = (acmd_valid ? 1 : 0) + (acmd_hold_valid ? 1 : 0) + (aux_active ? 1 : 0);

invariant "controller and device agree on open rows"
  forall b: bank_t do
    bank[b].open = device[b].open & (!bank[b].open | bank[b].row = device[b].row)
  endforall;


liveness "every request served and abort released"
  !stream_active & !scmd_hold_valid & !scmd_valid & !aux_active & !acmd_hold_valid & !acmd_valid & !abort_req;
