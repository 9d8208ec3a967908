-- Register protocol: the board's request pipeline, cycle by cycle. Lookup
-- reads the boot number and the response cache, execute runs the register
-- access in one or two cycles, write-back fills the cache and answers.

const
  NUM_SEQ     : 3;    -- sequence numbers in play; the 32-bit count never wraps in a boot
  MAX_ARRIVALS: 4;    -- requests the network delivers in one run
  MAX_RESETS  : 1;
  INTERLOCK   : true; -- one request in flight from lookup to write-back
  BOOT_CHECK  : true; -- write-back fills the cache only for the lookup's own boot

type
  seq_t   : 0 .. NUM_SEQ - 1;
  epoch_t : 0 .. MAX_RESETS;
  count_t : 0 .. 3;
  action_t : enum { ACT_STALE, ACT_CACHED, ACT_EXECUTE, ACT_DROP };

  request_t : record
    full  : boolean;
    seq   : seq_t;
    fresh : boolean;      -- carries the current boot number
  end;

  stage_t : record
    full   : boolean;
    seq    : seq_t;
    action : action_t;
    epoch  : epoch_t;     -- boot of the board when the lookup ran
  end;

var
  epoch       : epoch_t;
  arrivals    : 0 .. MAX_ARRIVALS;
  cache_valid : boolean;
  cache_seq   : seq_t;
  cache_epoch : epoch_t;  -- ghost: boot in which the cached access ran
  incoming    : request_t;
  lookup      : stage_t;
  execute     : stage_t;
  execute_left: 0 .. 1;
  writeback   : stage_t;
  executed    : array [epoch_t] of array [seq_t] of count_t;
  answered    : array [epoch_t] of array [seq_t] of boolean;

procedure clear_stage(var s : stage_t);
begin
  s.full := false;
  undefine s.seq;
  undefine s.action;
  undefine s.epoch;
end;

startstate
begin
  epoch := 0;
  arrivals := 0;
  cache_valid := false;
  undefine cache_seq;
  undefine cache_epoch;
  incoming.full := false;
  undefine incoming.seq;
  undefine incoming.fresh;
  clear_stage(lookup);
  clear_stage(execute);
  execute_left := 0;
  clear_stage(writeback);
  for e : epoch_t do for q : seq_t do
    executed[e][q] := 0;
    answered[e][q] := false;
  end; end;
end;

-- NETWORK
ruleset q : seq_t; f : boolean do
  rule "request arrives"
    !incoming.full & arrivals < MAX_ARRIVALS
  ==>
  begin
    incoming.full := true;
    incoming.seq := q;
    incoming.fresh := f;
    arrivals := arrivals + 1;
  end;
end;

-- One rule is one clock cycle of the whole pipeline, stages updated from
-- the back so that each reads the state of the previous cycle.
ruleset take_two : boolean do
  rule "clock"
    true
  ==>
  var busy : boolean;
  begin
    busy := lookup.full | execute.full | writeback.full;

    -- WRITE-BACK
    if writeback.full then
      if writeback.action = ACT_EXECUTE & (writeback.epoch = epoch | !BOOT_CHECK) then
        cache_valid := true;
        cache_seq := writeback.seq;
        cache_epoch := writeback.epoch;
      end;
      if writeback.action != ACT_DROP & writeback.action != ACT_STALE & writeback.epoch = epoch then
        answered[epoch][writeback.seq] := true;
      end;
      clear_stage(writeback);
    end;

    -- EXECUTE
    if execute.full then
      if execute_left = 0 then
        if execute.action = ACT_EXECUTE & executed[execute.epoch][execute.seq] < 3 then
          executed[execute.epoch][execute.seq] := executed[execute.epoch][execute.seq] + 1;
        end;
        writeback := execute;
        clear_stage(execute);
      else
        execute_left := execute_left - 1;
      end;
    end;

    -- LOOKUP
    if lookup.full & !execute.full & !(INTERLOCK & writeback.full) then
      execute := lookup;
      if take_two then execute_left := 1; else execute_left := 0; end;
      clear_stage(lookup);
    end;
    if incoming.full & !lookup.full & !(INTERLOCK & busy) then
      lookup.full := true;
      lookup.seq := incoming.seq;
      lookup.epoch := epoch;
      if !incoming.fresh then
        lookup.action := ACT_STALE;
      elsif cache_valid & cache_seq = incoming.seq then
        lookup.action := ACT_CACHED;
      elsif cache_valid & incoming.seq != cache_seq + 1 then
        lookup.action := ACT_DROP;
      else
        lookup.action := ACT_EXECUTE;
      end;
      incoming.full := false;
      undefine incoming.seq;
      undefine incoming.fresh;
    end;
  end;
end;

-- A reset changes the boot number at once. The access already in execute
-- still reaches the register bus, so it is counted in the old boot.
rule "ethernet reset"
  epoch < MAX_RESETS
==>
begin
  epoch := epoch + 1;
  cache_valid := false;
  undefine cache_seq;
  undefine cache_epoch;
  clear_stage(lookup);
  clear_stage(writeback);
  incoming.full := false;
  undefine incoming.seq;
  undefine incoming.fresh;
end;

-- PROPERTIES
invariant "one execution per sequence number and boot"
  forall e : epoch_t do forall q : seq_t do executed[e][q] <= 1 end end;

invariant "the cache holds only an access of the current boot"
  cache_valid -> cache_epoch = epoch;

invariant "an answered access has run in that boot"
  forall e : epoch_t do forall q : seq_t do answered[e][q] -> executed[e][q] = 1 end end;

liveness "the pipeline drains"
  !lookup.full & !execute.full & !writeback.full;
