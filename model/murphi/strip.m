-- SIZES
const
  BROKEN_RULE: 0;     -- 0 for the rules as specified, 1 to 4 for one broken rule
  DWORDS: 32;         -- dwords into the stripper in a run
  HOLD_LAST: 7;       -- three bits

type
  -- Two values of a class where the rules compare values
  symbol_t: enum { DATA, ALIGN, NOTIFY, CONT, SOF, EOF, BROADCAST, CLOSE, HARD_RESET,
                   X_RDY, R_RDY, ACK, NAK };
  class_t: enum { DATA_CLASS, JUNK_CLASS, ALIGN_CLASS, NOTIFY_CLASS, CONT_CLASS,
                  SOF_CLASS, EOF_CLASS, SINGLE, TRIPLE, REDUNDANT, REPEATED };
  hold_t: 0..2 * HOLD_LAST + 1;    -- wider than the register, to catch a count that leaves it
  position_t: 0..DWORDS;

var
  strip_on: boolean;                -- LANE_CTRL bit 3
  dwords: 0..DWORDS;

  -- dword_class
  last_primitive: symbol_t;         -- undefined until the first primitive
  staged_primitive: symbol_t;       -- broken rule 4 only
  junk_mode: boolean;
  data_between: boolean;
  class_valid: boolean;
  class_register: class_t;
  repeat_register: boolean;
  expected_register: boolean;       -- the reference's decision, travelling with the dword

  -- strip
  hold: hold_t;

  -- reference
  reference_last: symbol_t;
  reference_junk: boolean;
  reference_data: boolean;
  reference_position: position_t;

-- PRIMITIVE TABLE
function table_class(symbol: symbol_t): class_t;
begin
  switch symbol
  case ALIGN:
    return ALIGN_CLASS;
  case NOTIFY:
    return NOTIFY_CLASS;
  case CONT:
    return CONT_CLASS;
  case SOF:
    return SOF_CLASS;
  case EOF:
    return EOF_CLASS;
  case BROADCAST, CLOSE:
    return TRIPLE;
  case HARD_RESET:
    return REDUNDANT;
  case X_RDY, R_RDY:
    return REPEATED;
  case ACK, NAK:
    return SINGLE;
  else
    return DATA_CLASS;
  endswitch;
end;

-- REFERENCE
-- A run is a sequence of equal primitives with nothing but ALIGN, NOTIFY, CONT
-- and junk between them. Its first primitive is at position 0.
function reference_keep(symbol: symbol_t): boolean;
var position: position_t;
begin
  if symbol = DATA then
    if reference_junk then
      return !strip_on;
    endif;
    reference_data := true;
    return true;
  endif;
  if symbol = ALIGN | symbol = NOTIFY then
    return !strip_on;
  endif;
  reference_junk := symbol = CONT;
  if symbol = CONT then
    return !strip_on;
  endif;

  -- run position
  if !isundefined(reference_last) & reference_last = symbol & !reference_data then
    position := reference_position + 1;
  else
    position := 0;
  endif;
  reference_last := symbol;
  reference_position := position;
  reference_data := false;

  if !strip_on then
    return true;
  endif;
  switch table_class(symbol)
  case TRIPLE:
    return position % 3 = 0;
  case REDUNDANT:
    return position % 6 = 0;
  case REPEATED:
    return position = 0;
  else
    return true;
  endswitch;
end;

-- DWORD_CLASS
function run_primitive(symbol: symbol_t): boolean;
begin
  return symbol != DATA & symbol != ALIGN & symbol != NOTIFY & symbol != CONT;
end;

procedure classify(symbol: symbol_t);
begin
  undefine repeat_register;
  class_register := table_class(symbol);
  switch class_register
  case DATA_CLASS:
    if junk_mode then
      class_register := JUNK_CLASS;
    else
      data_between := true;
    endif;
  case ALIGN_CLASS, NOTIFY_CLASS:
  case CONT_CLASS:
    junk_mode := true;
  else
    repeat_register := !isundefined(last_primitive) & !data_between;
    if repeat_register then
      repeat_register := last_primitive = symbol;
    endif;
    data_between := false;
    junk_mode := false;
  endswitch;
end;

-- Broken rule 4 writes the last primitive a cycle late, from the class register.
procedure write_last(valid: boolean; symbol: symbol_t);
begin
  if BROKEN_RULE = 4 then
    if !isundefined(staged_primitive) then
      last_primitive := staged_primitive;
    endif;
    undefine staged_primitive;
    if valid & run_primitive(symbol) then
      staged_primitive := symbol;
    endif;
  elsif valid & run_primitive(symbol) then
    last_primitive := symbol;
  endif;
end;

-- STRIP
function strip_keep(class: class_t; repeat: boolean; count: hold_t): boolean;
begin
  if !strip_on then
    return true;
  endif;
  switch class
  case DATA_CLASS:
    return true;
  case JUNK_CLASS, ALIGN_CLASS, NOTIFY_CLASS, CONT_CLASS:
    return false;
  case TRIPLE:
    if repeat then
      return count = (BROKEN_RULE = 1 ? 3 : 2);
    endif;
    return true;
  case REDUNDANT:
    if repeat then
      return count = 5;
    endif;
    return true;
  case REPEATED:
    return !repeat;
  else
    return true;
  endswitch;
end;

function strip_next(class: class_t; repeat: boolean; count: hold_t; keep: boolean): hold_t;
begin
  if !strip_on then
    return 0;
  endif;
  switch class
  case JUNK_CLASS, ALIGN_CLASS, NOTIFY_CLASS, CONT_CLASS:
    return BROKEN_RULE = 3 ? 0 : count;
  case TRIPLE, REDUNDANT:
    if repeat & !keep then
      return count + 1;
    endif;
    return 0;
  case REPEATED:
    if repeat then
      if count = HOLD_LAST & BROKEN_RULE != 2 then
        return count;
      endif;
      return count + 1;
    endif;
    return 0;
  else
    return 0;
  endswitch;
end;

-- CYCLE
-- Both stages move on one edge. The stripper acts on the class registered in
-- the cycle before, while dword_class registers the next dword's class.
procedure cycle(valid: boolean; symbol: symbol_t);
var keep: boolean;
begin
  if class_valid then
    keep := strip_keep(class_register, repeat_register, hold);
    hold := strip_next(class_register, repeat_register, hold, keep);
    assert keep = expected_register "kept stream differs from the rules";
  endif;

  if valid then
    classify(symbol);
    expected_register := reference_keep(symbol);
    class_valid := true;
    dwords := dwords + 1;
  else
    class_valid := false;
    undefine class_register;
    undefine repeat_register;
    undefine expected_register;
  endif;
  write_last(valid, symbol);
end;

ruleset enable: boolean do
  startstate "reset"
  begin
    strip_on := enable;
    dwords := 0;
    undefine last_primitive;
    undefine staged_primitive;
    junk_mode := false;
    data_between := false;
    class_valid := false;
    undefine class_register;
    undefine repeat_register;
    undefine expected_register;
    hold := 0;
    undefine reference_last;
    reference_junk := false;
    reference_data := false;
    reference_position := 0;
  end;
endruleset;

ruleset symbol: symbol_t do
  rule "dword"
    dwords < DWORDS
  ==>
  begin
    cycle(true, symbol);
  end;
endruleset;

rule "no dword"
  true
==>
begin
  cycle(false, DATA);
end;

invariant "hold count fits three bits"
  hold <= HOLD_LAST;

-- COVERAGE
cover "triple kept on repeat"
  class_valid & strip_on & class_register = TRIPLE & repeat_register & hold = 2;

cover "redundant kept on repeat"
  class_valid & strip_on & class_register = REDUNDANT & repeat_register & hold = 5;

cover "hold count saturates"
  class_valid & strip_on & class_register = REPEATED & repeat_register & hold = HOLD_LAST;

cover "repeat across junk"
  class_valid & strip_on & class_register = JUNK_CLASS & hold > 0;
