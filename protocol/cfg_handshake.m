-- Configuration handshake model

const
  PENDING_LIMIT: 4;
  PIN_DECODE: true;

type
  Count: 0..PENDING_LIMIT+1;
  Kind: enum { DescriptorWrite, OtherAccess };

var
  -- partition registers
  cfg_ready: boolean;
  bus_taken: boolean;
  bus_descriptor: boolean;
  bus_refused: boolean;
  desc_count: Count;
  known: boolean;
  known_descriptor: boolean;

  -- top: the access it offers until it sees it taken
  holding: boolean;
  held_kind: Kind;
  refused: boolean;

  -- checkers: core cycles in a row with a free slot, ready seen by a held access
  room: 0..2;
  ready_met: boolean;

startstate
begin
  cfg_ready := false;
  bus_taken := false;
  bus_descriptor := false;
  bus_refused := false;
  desc_count := 0;
  known := false;
  known_descriptor := false;
  holding := false;
  undefine held_kind;
  refused := false;
  room := 0;
  ready_met := false;
end;

-- One core cycle: the top offers or not, a job may start, then the clock edge
ruleset valid: boolean; kind: Kind; pop: boolean do
  rule "core cycle"
    (valid -> (!holding | kind = held_kind))
    & (!valid -> kind = DescriptorWrite)
    & (pop -> desc_count > 0)
  ==>
  var taken: boolean;
      offered_descriptor: boolean;
      push: boolean;
      held_count: 0..PENDING_LIMIT+2;
      claims: 0..2;
      next_known: boolean;
      next_known_descriptor: boolean;
  begin
    taken := valid & cfg_ready;
    offered_descriptor := valid & kind = DescriptorWrite;
    push := bus_taken & bus_descriptor;

    -- next ready
    if PIN_DECODE then
      -- Slots count the pending descriptors, the write in the bus register and a
      -- descriptor write taken at the pins now. A pop counts from the next cycle.
      held_count := desc_count + (push ? 1 : 0) + ((taken & offered_descriptor) ? 1 : 0);
      next_known := (valid & !cfg_ready) | (known & !taken);
      if valid & !cfg_ready then
        next_known_descriptor := offered_descriptor;
      else
        next_known_descriptor := known_descriptor;
      end;
      if next_known & !next_known_descriptor then
        claims := 0;
      else
        claims := 1;
      end;
      if next_known then
        cfg_ready := claims = 0 | held_count < PENDING_LIMIT;
      else
        cfg_ready := held_count < PENDING_LIMIT;
      end;
    else
      -- Ready sees only the registered bus: an unknown access counts as a
      -- descriptor, and with ready high one more behind it.
      held_count := desc_count + (push ? 1 : 0);
      next_known := bus_refused | (known & !bus_taken);
      if bus_refused then
        next_known_descriptor := bus_descriptor;
      else
        next_known_descriptor := known_descriptor;
      end;
      if cfg_ready then
        claims := (next_known & !next_known_descriptor) ? 1 : 2;
      elsif next_known then
        claims := next_known_descriptor ? 1 : 0;
      else
        claims := 2;
      end;
      cfg_ready := held_count + claims <= PENDING_LIMIT;
    end;
    known := next_known;
    known_descriptor := next_known_descriptor;

    -- pending descriptor queue
    if push & desc_count = PENDING_LIMIT then
      error "fifth descriptor taken with four pending";
    end;
    desc_count := desc_count + (push ? 1 : 0) - (pop ? 1 : 0);

    -- bus register
    bus_taken := taken;
    bus_refused := valid & !taken;
    bus_descriptor := offered_descriptor;

    -- top learns whether its access was taken
    if taken then
      holding := false;
      undefine held_kind;
      refused := false;
    elsif valid then
      holding := true;
      held_kind := kind;
      refused := true;
    end;

    -- ready stays high until the held access is taken
    if holding then
      if ready_met & !cfg_ready then
        error "ready falls while a refused access is held";
      end;
      ready_met := ready_met | cfg_ready;
    else
      ready_met := false;
    end;

    -- free slots seen by a held descriptor write
    if desc_count + ((bus_taken & bus_descriptor) ? 1 : 0) < PENDING_LIMIT then
      room := (room = 2) ? 2 : room + 1;
    else
      room := 0;
    end;
  end;
end;

invariant "no fifth descriptor is held"
  desc_count <= PENDING_LIMIT;

invariant "a refused read or CONTROL write meets ready at its next offer"
  !(holding & refused & held_kind = OtherAccess) | cfg_ready;

invariant "a held DESCRIPTOR write meets ready two cycles after a slot frees"
  !(holding & refused & held_kind = DescriptorWrite & room = 2) | cfg_ready;
