-- Register protocol over UDP: request and response messages with loss,
-- duplication and reordering, Ethernet resets and a client that retries and restarts.

const
  NUM_OPS      : 2;    -- non-idempotent commands the client issues in order
  NUM_SEQ      : 4;    -- sequence numbers, counted modulo
  NUM_BOOTS    : 3;    -- boot numbers, counted modulo
  MAX_RESETS   : 2;    -- Ethernet resets the environment may cause
  MAX_RESTARTS : 1;    -- client restarts, each from any sequence number
  CHANNEL      : 2;    -- places in each direction
  USE_VALID    : true; -- cache valid bit (false shows the power-on case)
  RESOLVE      : true; -- client reads back after a boot change (false: blind retry)
  IN_ORDER     : true; -- only the successor of the cached sequence runs
  ANSWER_ORDER : true; -- out-of-sequence requests answered, last sequence carried (false: dropped)

type
  op_t    : 0 .. NUM_OPS - 1;
  index_t : 0 .. NUM_OPS;          -- NUM_OPS: every command done
  seq_t   : 0 .. NUM_SEQ - 1;
  boot_t  : 0 .. NUM_BOOTS;        -- NUM_BOOTS means "not known"
  count_t : 0 .. 3;
  kind_t  : enum { RESP_OK, RESP_STALE, RESP_ORDER };

  slot_t : 0 .. CHANNEL - 1;

  request_t : record
    full : boolean;
    seq  : seq_t;
    boot : boot_t;
    op   : op_t;                   -- the command the operations encode
  end;

  response_t : record
    full : boolean;
    kind : kind_t;
    seq  : seq_t;
    boot : boot_t;
    last : seq_t;                  -- third word of a refusal or an out-of-sequence answer
  end;

  client_state_t : enum { C_SEND, C_WAIT, C_RESOLVE, C_DRAIN, C_DONE };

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
  next_op     : index_t;
  known_boot  : boot_t;
  restarts    : 0 .. MAX_RESTARTS;
  completed   : array [op_t] of boolean;

  -- CHANNELS
  to_board    : array [slot_t] of request_t;
  to_client   : array [slot_t] of response_t;

-- A full channel drops the new message, which is one more way to lose it
procedure respond(kind : kind_t; seq : seq_t; last : seq_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !to_client[s].full then
      to_client[s].full := true;
      to_client[s].kind := kind;
      to_client[s].seq := seq;
      to_client[s].boot := boot;
      if kind != RESP_OK then to_client[s].last := last; end;
      placed := true;
    end;
  end;
end;

procedure clear_request(s : slot_t);
begin
  to_board[s].full := false;
  undefine to_board[s].seq;
  undefine to_board[s].boot;
  undefine to_board[s].op;
end;

procedure clear_response(s : slot_t);
begin
  to_client[s].full := false;
  undefine to_client[s].kind;
  undefine to_client[s].seq;
  undefine to_client[s].boot;
  undefine to_client[s].last;
end;

procedure advance();
begin
  completed[next_op] := true;
  next_op := next_op + 1;
  current := (current + 1) % NUM_SEQ;
  if next_op = NUM_OPS then client := C_DONE; else client := C_SEND; end;
end;

function requests_in_flight() : boolean;
begin
  for s : slot_t do
    if to_board[s].full then return true; end;
  end;
  return false;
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
  next_op := 0;
  known_boot := NUM_BOOTS;
  restarts := 0;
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
    to_board[s].op := next_op;
    client := C_WAIT;
  end;
end;

-- BOARD HANDLES A REQUEST
-- The third word gives the last sequence number taken: the cached one, or
-- the one before the request while the cache is empty.
ruleset i : slot_t do
  rule "board handles request"
    to_board[i].full
  ==>
  var q : request_t;
  var last : seq_t;
  begin
    q := to_board[i];
    clear_request(i);
    if cache_valid then last := cache_seq; else last := (q.seq + NUM_SEQ - 1) % NUM_SEQ; end;
    if q.boot != boot then
      respond(RESP_STALE, q.seq, last);
    elsif (cache_valid | !USE_VALID) & cache_seq = q.seq then
      respond(RESP_OK, q.seq, last);
    elsif (cache_valid | !USE_VALID) & q.seq != (cache_seq + 1) % NUM_SEQ & IN_ORDER then
      if ANSWER_ORDER then respond(RESP_ORDER, q.seq, last); end;
    else
      if executed[q.op] < 3 then
        executed[q.op] := executed[q.op] + 1;
      end;
      cache_valid := true;
      cache_seq := q.seq;
      respond(RESP_OK, q.seq, last);
    end;
  end;
end;

-- CLIENT TAKES A RESPONSE
-- At first contact the client goes on after the last sequence number
-- taken. After a boot change it reads back, as before.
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
        if known_boot = NUM_BOOTS & ANSWER_ORDER then
          current := (r.last + 1) % NUM_SEQ;
        end;
        known_boot := r.boot;
      elsif r.kind = RESP_ORDER then
        -- Not expected after a first contact; start over as after a restart
        known_boot := NUM_BOOTS;
        client := C_DRAIN;
      elsif r.boot = known_boot then
        advance();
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
  if executed[next_op] > 0 then advance(); else client := C_SEND; end;
end;

-- A restarted client knows neither the boot nor the sequence. It sends
-- nothing until the requests of its previous run have left the network,
-- then reads back its last command and starts with boot 0.
ruleset s : seq_t do
  rule "client restarts"
    restarts < MAX_RESTARTS & client != C_DONE
  ==>
  begin
    restarts := restarts + 1;
    current := s;
    known_boot := NUM_BOOTS;
    client := C_DRAIN;
    for j : slot_t do clear_response(j); end;
  end;
end;

rule "client drained"
  client = C_DRAIN & !requests_in_flight()
==>
begin
  if executed[next_op] > 0 then advance(); else client := C_SEND; end;
  for j : slot_t do clear_response(j); end;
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
