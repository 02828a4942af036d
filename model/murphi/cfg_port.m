-- ============================================================================
-- cfg_port.m
-- Control-port four-phase handshake under resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One register is enough for requests to collide. It resets to 0 and the
-- master writes 1 or 2, so data read after a reset can be told apart.
-- Resets are limited to RESET_BUDGET in all so that completion can be checked
-- once they stop.

-- clk runs nine times faster than cfg_clk, and the model asks for at least
-- CLK_EDGES clk edges between two cfg_clk edges. With one, the clk side can
-- miss the request low after rst_n and the port hangs.

const
  VALUES       : 3;
  RESET_BUDGET : 4;
  CLK_EDGES    : 2;

type
  value_t  : 0..VALUES-1;
  data_t   : 1..VALUES-1;
  budget_t : 0..RESET_BUDGET;
  phase_t  : enum { M_IDLE, M_REQ, M_DROP };

  -- Two-flop synchronizer. A change of the input reaches q after one or two
  -- receiving edges, and late marks a change that missed the first one.
  sync_t : record
    q    : boolean;
    late : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- resets
  cfgReset     : boolean;
  clkReset     : boolean;
  resetsLeft   : budget_t;
  clkEdges     : 0..CLK_EDGES;

  -- master on cfg_clk
  master       : phase_t;
  masterWe     : boolean;
  masterData   : data_t;
  masterTag    : boolean;

  -- cfg_clk side
  reqReg       : boolean;
  weReg        : boolean;
  dataReg      : data_t;
  cfgAck       : boolean;
  rdataReg     : value_t;
  ackSync      : sync_t;
  clkResetSync : sync_t;

  -- clk side
  reqSync      : sync_t;
  cfgResetSync : sync_t;
  ackReg       : boolean;
  armed        : boolean;
  holding      : value_t;
  register     : value_t;

  -- checker state
  reqTag       : boolean;
  servedTag    : boolean;
  served       : boolean;
  writesDone   : 0..2;
  clkResetHit  : boolean;
  seen         : array [value_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure Sample(var s : sync_t; d : boolean; fast : boolean);
begin
  if d != s.q & (fast | s.late) then
    s.q    := d;
    s.late := false;
  elsif d != s.q then
    s.late := true;
  else
    s.late := false;
  end;
end;

procedure SetRegister(v : value_t);
begin
  register := v;
  if master = M_REQ then
    seen[v] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power on"
begin
  cfgReset   := false;
  clkReset   := false;
  resetsLeft := RESET_BUDGET;
  clkEdges   := CLK_EDGES;

  master     := M_IDLE;
  masterTag  := false;
  undefine masterWe;
  undefine masterData;

  reqReg     := false;
  cfgAck     := false;
  undefine weReg;
  undefine dataReg;
  undefine rdataReg;
  ackSync.q          := false;
  ackSync.late       := false;
  clkResetSync.q     := false;
  clkResetSync.late  := false;

  reqSync.q          := false;
  reqSync.late       := false;
  cfgResetSync.q     := false;
  cfgResetSync.late  := false;
  ackReg     := false;
  armed      := true;
  holding    := 0;
  register   := 0;

  undefine reqTag;
  undefine servedTag;
  served      := false;
  writesDone  := 0;
  clkResetHit := false;
  for v : value_t do
    seen[v] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Master
-- ----------------------------------------------------------------------------

ruleset we : boolean do
ruleset data : data_t do
  rule "master raises cfg_req"
    !cfgReset & master = M_IDLE & !cfgAck & (we | data = 1)
  ==>
  begin
    master     := M_REQ;
    masterWe   := we;
    masterTag  := !masterTag;
    if we then
      masterData := data;
    end;
    for v : value_t do
      seen[v] := (v = register);
    end;
  end;
end; end;

rule "master takes cfg_ack"
  !cfgReset & master = M_REQ & cfgAck
==>
begin
  if !masterWe then
    assert seen[rdataReg] "read data not held by the register during the access";
  end;
  master := M_DROP;
  undefine masterWe;
  undefine masterData;
  for v : value_t do
    seen[v] := false;
  end;
end;

rule "master sees cfg_ack fall"
  !cfgReset & master = M_DROP & !cfgAck
==>
begin
  master := M_IDLE;
end;

-- ----------------------------------------------------------------------------
-- cfg_clk edge
-- ----------------------------------------------------------------------------

ruleset fastAck : boolean do
ruleset fastReset : boolean do
  rule "cfg_clk edge"
    !cfgReset & clkEdges = CLK_EDGES & (ackSync.q = ackReg -> fastAck) &
    (clkResetSync.q = clkReset -> fastReset)
  ==>
  var
    ackSeen    : boolean;
    clkInReset : boolean;
  begin
    ackSeen    := ackSync.q;
    clkInReset := clkResetSync.q;

    -- accept
    if !reqReg & !cfgAck then
      if master = M_REQ & !clkInReset & !ackSeen then
        reqReg  := true;
        weReg   := masterWe;
        reqTag  := masterTag;
        if masterWe then
          dataReg := masterData;
        else
          undefine dataReg;
        end;
        writesDone  := 0;
        served      := false;
        clkResetHit := clkReset;
      end;

    -- complete from the clk side or abort on a clk reset
    elsif reqReg & !cfgAck then
      if ackSeen then
        assert master = M_REQ & masterTag = reqTag "cfg_ack for a request the master did not make";
        assert served & servedTag = reqTag "cfg_ack before the access was performed";
        cfgAck := true;
        if weReg then
          rdataReg := 0;
        else
          rdataReg := holding;
        end;
      elsif clkInReset then
        assert master = M_REQ & masterTag = reqTag "cfg_ack for a request the master did not make";
        assert clkResetHit "request aborted without a clk reset";
        cfgAck   := true;
        rdataReg := 0;
      end;

    -- master has dropped cfg_req
    elsif reqReg & cfgAck then
      if master != M_REQ then
        reqReg := false;
        undefine weReg;
        undefine dataReg;
      end;

    -- interlock on the returning acknowledge
    elsif !ackSeen then
      cfgAck := false;
      undefine rdataReg;
    end;

    Sample(ackSync, ackReg, fastAck);
    Sample(clkResetSync, clkReset, fastReset);
    clkEdges := 0;
  end;
end; end;

-- ----------------------------------------------------------------------------
-- clk edge
-- ----------------------------------------------------------------------------

ruleset fastReq : boolean do
ruleset fastRelease : boolean do
  rule "clk edge"
    ((clkReset | reqSync.q = reqReg) -> fastReq) &
    (cfgResetSync.q = cfgReset -> fastRelease)
  ==>
  var
    request : boolean;
    blocked : boolean;
  begin
    request := reqSync.q;
    blocked := cfgResetSync.q;
    if clkEdges < CLK_EDGES then
      clkEdges := clkEdges + 1;
    end;

    if clkReset then
      Sample(cfgResetSync, cfgReset, fastRelease);
      return;
    end;

    if request & armed & !ackReg & !blocked then
      assert !cfgReset & !clkReset "access performed during a reset";
      if weReg then
        assert writesDone = 0 "write performed twice";
        writesDone := writesDone + 1;
        SetRegister(dataReg);
      else
        holding := register;
      end;
      served    := true;
      servedTag := reqTag;
      ackReg    := true;
    elsif !request & ackReg then
      ackReg := false;
    end;
    if !request & !blocked then
      armed := true;
    end;

    -- cfg_rst_n is released through its own synchronizer and holds the
    -- request synchronizer clear until then.
    Sample(cfgResetSync, cfgReset, fastRelease);
    if cfgResetSync.q then
      reqSync.q    := false;
      reqSync.late := false;
    else
      Sample(reqSync, reqReg, fastReq);
    end;
  end;
end; end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- After rst_n the clk side takes no request until it has seen the request
-- low, and its request synchronizer resets high for that reason. A request
-- that the cfg side has already aborted is then never performed late, where
-- its acknowledge would answer the next request.
rule "rst_n asserted"
  !clkReset & resetsLeft > 0
==>
begin
  clkReset   := true;
  resetsLeft := resetsLeft - 1;
  ackReg     := false;
  armed      := false;
  holding    := 0;
  SetRegister(0);
  reqSync.q    := true;
  reqSync.late := false;
  if reqReg & !cfgAck then
    clkResetHit := true;
  end;
end;

-- rst_n must be held until the cfg side has sampled it, or a request in
-- flight is neither aborted nor taken by the clk side.
rule "rst_n released"
  clkReset & clkResetSync.q
==>
begin
  clkReset := false;
end;

-- The acknowledge synchronizer resets high, so after cfg_rst_n the cfg side
-- waits until it has seen the clk acknowledge low before it accepts.
rule "cfg_rst_n asserted"
  !cfgReset & resetsLeft > 0
==>
begin
  cfgReset   := true;
  resetsLeft := resetsLeft - 1;
  master     := M_IDLE;
  undefine masterWe;
  undefine masterData;
  for v : value_t do
    seen[v] := false;
  end;

  reqReg := false;
  cfgAck := false;
  undefine weReg;
  undefine dataReg;
  undefine rdataReg;
  ackSync.q         := true;
  ackSync.late      := false;
  clkResetSync.q    := true;
  clkResetSync.late := false;

  cfgResetSync.q    := true;
  cfgResetSync.late := false;
  reqSync.q         := false;
  reqSync.late      := false;
end;

rule "cfg_rst_n released"
  cfgReset
==>
begin
  cfgReset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "cfg_ack only while the master requests"
  cfgAck -> master != M_IDLE;

invariant "request register only for a live request"
  reqReg & !cfgAck -> master = M_REQ & masterTag = reqTag;

liveness "handshake completes once resets stop"
  resetsLeft > 0 | (master = M_IDLE & !cfgReset & !clkReset);
