-- Macoma-RAST update credits and APB request/acknowledge across resets.
-- Each rule is one step of one side, so clocks and synchronizer delays take
-- every relative order. Reset lengths are preconditions of the releases.

const
  CREDITS: 2;

type
  credit_t: 0..CREDITS;
  bridge_t: enum { BRIDGE_IDLE, BRIDGE_REQUEST, BRIDGE_WAIT_LOW };
  master_t: enum { MASTER_IDLE, MASTER_ACCESS };

var
  -- resets
  resets_allowed: boolean;
  core_reset_pin: boolean;
  backend_in_reset: boolean;
  block_in_reset: boolean;
  apb_in_reset: boolean;

  -- credit loop
  backend_credits: credit_t;
  update_wire: credit_t;
  queue_count: credit_t;
  credits_owed: credit_t;
  credit_wire: credit_t;
  clear_running: boolean;

  -- APB side of the bridge
  master: master_t;
  bridge: bridge_t;
  request: boolean;
  ack_seen: boolean;
  core_reset_seen: boolean;
  core_reset_observed: boolean;

  -- core side of the bridge
  request_seen: boolean;
  ack: boolean;
  armed: boolean;

  -- the access held in the bridge
  executions: 0..1;
  executed_live: boolean;

procedure complete(refused: boolean);
begin
  assert master = MASTER_ACCESS "completion without an access";
  if refused then
    assert !executed_live "access completed with PSLVERR but took effect";
  else
    assert executions = 1 "access completed without taking effect";
  end;
  master := MASTER_IDLE;
end;

startstate "after both resets"
begin
  resets_allowed := true;
  core_reset_pin := false;
  backend_in_reset := false;
  block_in_reset := false;
  apb_in_reset := false;
  backend_credits := 0;
  update_wire := 0;
  queue_count := 0;
  credits_owed := CREDITS;
  credit_wire := 0;
  clear_running := true;
  master := MASTER_IDLE;
  bridge := BRIDGE_IDLE;
  request := false;
  ack_seen := false;
  core_reset_seen := false;
  core_reset_observed := false;
  request_seen := false;
  ack := false;
  armed := true;
  executions := 0;
  executed_live := false;
end;

-- Update port

rule "backend sends an update"
  !backend_in_reset & backend_credits > 0 & update_wire < CREDITS
==>
begin
  backend_credits := backend_credits - 1;
  update_wire := update_wire + 1;
end;

rule "block takes an update"
  update_wire > 0
==>
begin
  update_wire := update_wire - 1;
  if !block_in_reset then
    assert queue_count < CREDITS "update arrived without a credit";
    queue_count := queue_count + 1;
  end;
end;

rule "queue entry leaves"
  !block_in_reset & !clear_running & queue_count > 0
==>
begin
  queue_count := queue_count - 1;
  credits_owed := credits_owed + 1;
end;

rule "block returns a credit"
  !block_in_reset & !clear_running & credits_owed > 0 & credit_wire < CREDITS
==>
begin
  credits_owed := credits_owed - 1;
  credit_wire := credit_wire + 1;
end;

rule "backend takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !backend_in_reset then
    assert backend_credits < CREDITS "credit beyond the backend's count";
    backend_credits := backend_credits + 1;
  end;
end;

-- The post-reset clear takes 256 cycles, far longer than the skew between
-- the two sides leaving reset, so it ends only after the backend has.
rule "clear ends"
  clear_running & !block_in_reset & !core_reset_pin & !backend_in_reset
==>
begin
  clear_running := false;
end;

-- Core reset

rule "core reset asserted"
  resets_allowed & !core_reset_pin
==>
begin
  core_reset_pin := true;
  core_reset_observed := false;
end;

rule "backend enters reset"
  core_reset_pin & !backend_in_reset
==>
begin
  backend_in_reset := true;
  backend_credits := 0;
end;

rule "block enters reset"
  core_reset_pin & !block_in_reset
==>
begin
  block_in_reset := true;
  queue_count := 0;
  credits_owed := CREDITS;
  clear_running := true;
  ack := false;
  armed := false;
  executed_live := false;
end;

-- The minimum core reset length covers the wires, the synchronizer into the
-- APB domain, and one APB step that answers a waiting access.
rule "core reset released"
  core_reset_pin & backend_in_reset & block_in_reset
  & update_wire = 0 & credit_wire = 0
  & core_reset_seen & (apb_in_reset | core_reset_observed)
==>
begin
  core_reset_pin := false;
end;

rule "backend leaves reset"
  !core_reset_pin & backend_in_reset
==>
begin
  backend_in_reset := false;
end;

rule "block leaves reset"
  !core_reset_pin & block_in_reset
==>
begin
  block_in_reset := false;
end;

-- APB reset

rule "APB reset asserted"
  resets_allowed & !apb_in_reset
==>
begin
  apb_in_reset := true;
  bridge := BRIDGE_WAIT_LOW;
  request := false;
  master := MASTER_IDLE;
end;

-- The minimum APB reset length lets the core side see the request fall and
-- the APB side see the acknowledge fall.
rule "APB reset released"
  apb_in_reset & !request_seen & !ack & !ack_seen
==>
begin
  apb_in_reset := false;
end;

rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Synchronizers, which are not reset

rule "acknowledge reaches the APB side"
  ack_seen != ack
==>
begin
  ack_seen := ack;
end;

-- The release reaches the APB side two pclk cycles later at the earliest,
-- by when the core side has seen the request low and is armed.
rule "core reset reaches the APB side"
  core_reset_seen != block_in_reset & (block_in_reset | armed)
==>
begin
  core_reset_seen := block_in_reset;
  if !block_in_reset then
    core_reset_observed := false;
  end;
end;

rule "request reaches the core side"
  request_seen != request
==>
begin
  request_seen := request;
end;

-- APB master and register writes

rule "master starts an access"
  !apb_in_reset & master = MASTER_IDLE
==>
begin
  master := MASTER_ACCESS;
  executions := 0;
  executed_live := false;
end;

rule "CLEAR written"
  !block_in_reset & !clear_running
==>
begin
  clear_running := true;
end;

-- APB side of the bridge, one pclk cycle

rule "APB side step"
  !apb_in_reset
==>
begin
  if core_reset_seen & core_reset_pin & block_in_reset then
    core_reset_observed := true;
  end;
  switch bridge
  case BRIDGE_IDLE:
    if master = MASTER_ACCESS then
      if core_reset_seen then
        complete(true);
      else
        request := true;
        bridge := BRIDGE_REQUEST;
      end;
    end;
  case BRIDGE_REQUEST:
    if core_reset_seen then
      complete(true);
      request := false;
      bridge := BRIDGE_WAIT_LOW;
    elsif ack_seen then
      complete(false);
      request := false;
      bridge := BRIDGE_WAIT_LOW;
    end;
  case BRIDGE_WAIT_LOW:
    if !ack_seen then
      bridge := BRIDGE_IDLE;
    end;
  end;
end;

-- Core side of the bridge, one clk cycle. After a core reset the request
-- must be seen low once before one is taken, so a request left high from
-- before the reset is not executed again.

rule "core side step"
  !block_in_reset
==>
begin
  if !request_seen then
    armed := true;
    ack := false;
  elsif armed & !ack then
    assert executions = 0 "access executed twice";
    executions := 1;
    executed_live := true;
    ack := true;
  end;
end;

-- Checks

invariant "credit conservation"
  (core_reset_pin | backend_in_reset | block_in_reset)
  | backend_credits + update_wire + queue_count + credits_owed + credit_wire = CREDITS;

invariant "request only while an access waits"
  request -> (bridge = BRIDGE_REQUEST & master = MASTER_ACCESS);

liveness "everything settles once resets stop"
  !resets_allowed & !core_reset_pin & !backend_in_reset & !block_in_reset
  & !apb_in_reset & !clear_running & backend_credits = CREDITS
  & bridge = BRIDGE_IDLE & master = MASTER_IDLE & !ack;
