-- Scoreboard bank pipeline

-- The crossbar offers the bank one completion per cycle, so one port stands for all eight. Two ports take the check past five minutes.
const
  ROWS: 2;
  VALUES: 2;
  PORTS: 1;
  SCAN_BOUND: 2;

type
  row_t: 0..ROWS-1;
  value_t: 0..VALUES-1;
  port_t: 0..PORTS-1;

  -- control holds the fields that the ISSUE masked write covers, body the rest
  row_value_t: record
    control: value_t;
    body: value_t;
  end;

  kind_t: enum { NONE, ISSUE, INIT, RECEIVE, SENT, TIMEOUT };

  operation_t: record
    kind: kind_t;
    row: row_t;
    data: row_value_t;
    genuine: boolean;
  end;

var
  macro: array [row_t] of row_value_t;
  reference: array [row_t] of row_value_t;
  choice: operation_t;
  init_request: operation_t;
  port: array [port_t] of operation_t;
  round_robin: port_t;
  timeout_request: operation_t;
  operation: operation_t;
  modify: operation_t;
  read_data: row_value_t;
  scan_valid: boolean;
  scan_row: row_t;
  scan_pointer: row_t;
  starved: 0..SCAN_BOUND+1;
  issue_open: array [row_t] of boolean;
  issue_landing: array [row_t] of boolean;
  sent_waiting: array [row_t] of boolean;
  since_choice: array [row_t] of 0..3;
  passed: array [port_t] of 0..PORTS+1;

function is_rmw(k: kind_t): boolean;
begin
  return k = RECEIVE | k = SENT | k = TIMEOUT;
end;

procedure empty(var op: operation_t);
begin
  undefine op;
  op.kind := NONE;
end;

function apply(k: kind_t; v: row_value_t): row_value_t;
var result: row_value_t;
begin
  result := v;
  if k = RECEIVE then
    result.body := (v.body + 1) % VALUES;
  else
    result.control := (v.control + 1) % VALUES;
  end;
  return result;
end;

startstate "reset"
begin
  for r: row_t do
    macro[r].control := 0;
    macro[r].body := 0;
    issue_open[r] := false;
    issue_landing[r] := false;
    sent_waiting[r] := false;
    since_choice[r] := 3;
  end;
  reference := macro;
  empty(choice);
  empty(init_request);
  for p: port_t do
    empty(port[p]);
    passed[p] := 0;
  end;
  round_robin := 0;
  empty(timeout_request);
  empty(operation);
  empty(modify);
  undefine read_data;
  scan_valid := false;
  undefine scan_row;
  scan_pointer := 0;
  starved := 0;
end;

-- Requests from the selector, intake, ports and stall monitor

-- The selector registers at most one rail choice per cycle, and a row has one ISSUE in flight.
-- INIT only reaches a row with no ISSUE and no sent completion outstanding.
ruleset r: row_t; v: value_t do
  rule "register rail choice"
    choice.kind = NONE & !issue_open[r] & !issue_landing[r] & !sent_waiting[r]
  ==>
  begin
    choice.kind := ISSUE;
    choice.row := r;
    choice.data.control := v;
    undefine choice.data.body;
    choice.genuine := false;
    issue_open[r] := true;
    issue_landing[r] := true;
    since_choice[r] := 0;
  end;
end;

ruleset r: row_t do
  rule "request INIT"
    init_request.kind = NONE & !issue_open[r] & !issue_landing[r] & !sent_waiting[r]
  ==>
  begin
    init_request.kind := INIT;
    init_request.row := r;
    init_request.data.control := 0;
    init_request.data.body := 0;
    init_request.genuine := false;
  end;
end;

ruleset p: port_t; r: row_t; sent: boolean do
  rule "stale or receive completion at port"
    port[p].kind = NONE
  ==>
  begin
    port[p].kind := sent ? SENT : RECEIVE;
    port[p].row := r;
    undefine port[p].data;
    port[p].genuine := false;
  end;
end;

-- The engine's sent completion reaches the port register three edges after the rail choice at the earliest.
ruleset p: port_t; r: row_t do
  rule "sent completion at port"
    port[p].kind = NONE & issue_open[r] & since_choice[r] = 3
  ==>
  begin
    port[p].kind := SENT;
    port[p].row := r;
    undefine port[p].data;
    port[p].genuine := true;
    issue_open[r] := false;
    sent_waiting[r] := true;
  end;
end;

ruleset r: row_t do
  rule "request TIMEOUT"
    timeout_request.kind = NONE
  ==>
  begin
    timeout_request.kind := TIMEOUT;
    timeout_request.row := r;
    undefine timeout_request.data;
    timeout_request.genuine := false;
    issue_open[r] := false;
  end;
end;

-- One clock edge. The macro returns junk for a row that is read and written at the same edge.
ruleset junk_control: value_t; junk_body: value_t do
  rule "clock edge"
    true
  ==>
  var wrote: boolean;
      write_row: row_t;
      write_full: boolean;
      write_value: row_value_t;
      raw: row_value_t;
      seen: row_value_t;
      next_operation: operation_t;
      next_modify: operation_t;
      next_read: row_value_t;
      granted: boolean;
      candidate: port_t;
  begin
    -- Write port
    wrote := false;
    undefine write_row;
    undefine write_value;
    write_full := true;
    if modify.kind != NONE then
      wrote := true;
      write_row := modify.row;
      if modify.kind = ISSUE then
        assert since_choice[write_row] = 2 "ISSUE write missed edge 10";
        write_full := false;
        write_value := macro[write_row];
        write_value.control := modify.data.control;
        reference[write_row].control := modify.data.control;
        issue_landing[write_row] := false;
      elsif modify.kind = INIT then
        write_value := modify.data;
        reference[write_row] := modify.data;
      else
        write_value := apply(modify.kind, read_data);
        reference[write_row] := apply(modify.kind, reference[write_row]);
      end;
    end;

    -- Read port, with the bypass from this edge's write
    undefine next_read;
    next_modify := operation;
    if is_rmw(operation.kind) then
      raw := macro[operation.row];
      if wrote & write_row = operation.row then
        raw.control := junk_control;
        raw.body := junk_body;
        seen.control := write_value.control;
        seen.body := write_full ? write_value.body : raw.body;
      else
        seen := raw;
      end;
      assert seen = reference[operation.row] "operation missed an earlier write to its row";
      if operation.genuine then
        assert !issue_landing[operation.row] "sent completion read before its ISSUE landed";
        sent_waiting[operation.row] := false;
      end;
      next_read := seen;
    end;
    if scan_valid then
      raw := macro[scan_row];
      if wrote & write_row = scan_row then
        raw.control := write_value.control;
      end;
      assert raw.control = reference[scan_row].control "scan missed an earlier write to its row";
    end;
    if wrote then
      macro[write_row] := write_value;
    end;

    -- Arbitration: ISSUE, INIT, completion, TIMEOUT, scan
    empty(next_operation);
    granted := false;
    if choice.kind = ISSUE then
      next_operation := choice;
      empty(choice);
    elsif init_request.kind = INIT then
      next_operation := init_request;
      empty(init_request);
    elsif starved < SCAN_BOUND then
      -- Hold an RMW whose read would meet a masked ISSUE write to its row, because the macro then returns junk for the bits the mask leaves alone.
      for offset: port_t do
        candidate := (round_robin + offset) % PORTS;
        if !granted & port[candidate].kind != NONE then
          if !(operation.kind = ISSUE & operation.row = port[candidate].row) then
            granted := true;
            next_operation := port[candidate];
            empty(port[candidate]);
            passed[candidate] := 0;
            round_robin := (candidate + 1) % PORTS;
          end;
        end;
      end;
      if granted then
        for p: port_t do
          if port[p].kind != NONE then
            passed[p] := passed[p] + 1;
          end;
        end;
      elsif timeout_request.kind = TIMEOUT then
        if !(operation.kind = ISSUE & operation.row = timeout_request.row) then
          next_operation := timeout_request;
          empty(timeout_request);
        end;
      end;
    end;

    -- Scan read rides on any cycle without another read
    if is_rmw(next_operation.kind) then
      scan_valid := false;
      undefine scan_row;
      starved := starved + 1;
    else
      scan_valid := true;
      scan_row := scan_pointer;
      scan_pointer := (scan_pointer + 1) % ROWS;
      starved := 0;
    end;

    for r: row_t do
      if since_choice[r] < 3 then
        since_choice[r] := since_choice[r] + 1;
      end;
    end;

    operation := next_operation;
    modify := next_modify;
    read_data := next_read;
  end;
end;

invariant "scan starvation bound"
  starved <= SCAN_BOUND;

-- The ISSUE stall can add one pass to the round robin
invariant "round robin passes a waiting port at most once per other port and once for an ISSUE"
  forall p: port_t do passed[p] <= PORTS endforall;

invariant "no write is lost"
  (operation.kind = NONE & modify.kind = NONE) -> macro = reference;

liveness "waiting completions drain"
  forall p: port_t do port[p].kind = NONE endforall
  & operation.kind = NONE & modify.kind = NONE;
