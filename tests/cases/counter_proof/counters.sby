# Counter proofs, from scripts/counter_proof. Every register starts free, so a
# count near its wrap is a start state. The sums are up to 48 bits wide, so the
# proofs run on smtbmc z3.
[tasks]
timestamp
timestamp_ports
log_count

[options]
timestamp: mode prove
timestamp: depth 4
timestamp_ports: mode bmc
timestamp_ports: depth 8
log_count: mode prove
log_count: depth 3
timeout 900

[engines]
smtbmc z3

[script]
timestamp: read_slang -D INDUCTION_HELPERS cmp_resync.sv cmp_trigger.sv timestamp_check.sv --top timestamp_check
timestamp_ports: read_slang cmp_resync.sv cmp_trigger.sv timestamp_check.sv --top timestamp_check
log_count: read_slang cmp_sram_256x64.sv fakeram_256x64.sv cmp_event_log.sv log_count_check.sv --top log_count_check
# The units' own assertions assume a reset start, so the checks here are the only
# properties
timestamp: delete n:u_resync.* n:u_trigger.* %u t:$check %i
timestamp_ports: delete n:u_resync.* n:u_trigger.* %u t:$check %i
log_count: delete n:u_log.* t:$check %i
timestamp: prep -top timestamp_check
timestamp_ports: prep -top timestamp_check
log_count: prep -top log_count_check

[files]
cmp_resync.sv ${KCMP_RESYNC}
cmp_trigger.sv ${KCMP_ROOT}/rtl/cmp_trigger.sv
cmp_event_log.sv ${KCMP_EVENT_LOG}
cmp_sram_256x64.sv ${KCMP_ROOT}/rtl/cmp_sram_256x64.sv
fakeram_256x64.sv ${KCMP_ROOT}/tests/cases/counter_proof/fakeram_256x64.sv
timestamp_check.sv ${KCMP_ROOT}/tests/cases/counter_proof/timestamp_check.sv
log_count_check.sv ${KCMP_ROOT}/tests/cases/counter_proof/log_count_check.sv
