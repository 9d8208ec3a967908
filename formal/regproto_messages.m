-- Register protocol over UDP: request and response messages with loss,
-- duplication and reordering, Ethernet resets and a client that retries.

const
  NUM_OPS     : 2;    -- non-idempotent commands the client issues in order
  NUM_BOOTS   : 3;    -- boot numbers, counted modulo
  MAX_RESETS  : 2;    -- Ethernet resets the environment may cause
  CHANNEL     : 2;    -- places in each direction
  USE_VALID   : true; -- cache valid bit (false shows the power-on case)
  RESOLVE     : true; -- client reads back after a boot change (false: blind retry)
  IN_ORDER    : true; -- only the successor of the cached sequence runs

type
  op_t    : 0 .. NUM_OPS - 1;
  seq_t   : 0 .. NUM_OPS;          -- NUM_OPS is never sent
  boot_t  : 0 .. NUM_BOOTS;        -- NUM_BOOTS means "not known"
  count_t : 0 .. 3;
  kind_t  : enum { RESP_OK, RESP_STALE };

  slot_t : 0 .. CHANNEL - 1;

  request_t : record
    full : boolean;
    seq  : seq_t;
    boot : boot_t;
  end;

  response_t : record
    full : boolean;
    kind : kind_t;
    seq  : seq_t;
    boot : boot_t;
  end;

  client_state_t : enum { C_SEND, C_WAIT, C_RESOLVE, C_DONE };

var
  -- BOARD
  boot        : 0 .. NUM_BOOTS - 1;
  cache_valid : boolean;
  cache_seq   : seq_t;
  resets      : 0 .. MAX_RESETS;
  executed    : array [op_t] of count_t;

  -- CLIENT
  client      : client_state_t;
  current     : seq_t;
  known_boot  : boot_t;
  completed   : array [op_t] of boolean;

  -- CHANNELS
  to_board    : array [slot_t] of request_t;
  to_client   : array [slot_t] of response_t;

-- A full channel drops the new message, which is one more way to lose it
procedure respond(kind : kind_t; seq : seq_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !to_client[s].full then
      to_client[s].full := true;
      to_client[s].kind := kind;
      to_client[s].seq := seq;
      to_client[s].boot := boot;
      placed := true;
    end;
  end;
end;

procedure clear_request(s : slot_t);
begin
  to_board[s].full := false;
  undefine to_board[s].seq;
  undefine to_board[s].boot;
end;

procedure clear_response(s : slot_t);
begin
  to_client[s].full := false;
  undefine to_client[s].kind;
  undefine to_client[s].seq;
  undefine to_client[s].boot;
end;

startstate
begin
  boot := 0;
  cache_valid := false;
  cache_seq := 0;
  resets := 0;
  for o : op_t do executed[o] := 0; completed[o] := false; end;
  client := C_SEND;
  current := 0;
  known_boot := NUM_BOOTS;
  for s : slot_t do clear_request(s); clear_response(s); end;
end;

-- CLIENT SENDS OR RETRIES
ruleset s : slot_t do
  rule "client sends"
    (client = C_SEND | client = C_WAIT) & !to_board[s].full
  ==>
  begin
    to_board[s].full := true;
    to_board[s].seq := current;
    to_board[s].boot := known_boot;
    client := C_WAIT;
  end;
end;

-- BOARD HANDLES A REQUEST
ruleset i : slot_t do
  rule "board handles request"
    to_board[i].full
  ==>
  var q : request_t;
  begin
    q := to_board[i];
    clear_request(i);
    if q.boot != boot then
      respond(RESP_STALE, q.seq);
    elsif (cache_valid | !USE_VALID) & cache_seq = q.seq then
      respond(RESP_OK, q.seq);
    elsif (cache_valid | !USE_VALID) & q.seq != cache_seq + 1 & IN_ORDER then
      -- an old duplicate that arrives after its successor: drop it unanswered
    else
      if q.seq < NUM_OPS & executed[q.seq] < 3 then
        executed[q.seq] := executed[q.seq] + 1;
      end;
      cache_valid := true;
      cache_seq := q.seq;
      respond(RESP_OK, q.seq);
    end;
  end;
end;

-- CLIENT TAKES A RESPONSE
ruleset i : slot_t do
  rule "client takes response"
    to_client[i].full
  ==>
  var r : response_t;
  begin
    r := to_client[i];
    clear_response(i);
    if client = C_WAIT & r.seq = current then
      if r.kind = RESP_STALE then
        if known_boot != NUM_BOOTS & RESOLVE then
          client := C_RESOLVE;
        else
          client := C_SEND;
        end;
        known_boot := r.boot;
      elsif r.boot = known_boot then
        completed[current] := true;
        current := current + 1;
        if current = NUM_OPS then client := C_DONE; else client := C_SEND; end;
      end;
    end;
  end;
end;

-- Read back after a boot change. The read is idempotent, so the model takes
-- its result at once: the command either ran before the reset or did not.
rule "client resolves"
  client = C_RESOLVE
==>
begin
  if executed[current] > 0 then
    completed[current] := true;
    current := current + 1;
    if current = NUM_OPS then client := C_DONE; else client := C_SEND; end;
  else
    client := C_SEND;
  end;
end;

-- ENVIRONMENT
ruleset i : slot_t do
  rule "lose request" to_board[i].full ==> begin clear_request(i); end;
  rule "lose response" to_client[i].full ==> begin clear_response(i); end;
end;

-- Copying into another place also reorders, since any place can be taken
ruleset i : slot_t; j : slot_t do
  rule "duplicate request"
    i != j & to_board[i].full & !to_board[j].full
  ==>
  begin
    to_board[j] := to_board[i];
  end;
end;

rule "ethernet reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  boot := (boot + 1) % NUM_BOOTS;
  cache_valid := false;
  cache_seq := 0;
end;

rule "finished"
  client = C_DONE
==>
begin
end;

-- PROPERTIES
invariant "every command runs at most once"
  forall o : op_t do executed[o] <= 1 end;

invariant "a completed command has run"
  forall o : op_t do completed[o] -> executed[o] = 1 end;

liveness "the client can always finish"
  client = C_DONE;
