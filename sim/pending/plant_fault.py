#!/usr/bin/env python3
"""Write a copy of pending_manager.sv with one planted fault."""
import sys

FAULTS = {
    # the enqueue links from the tail header read ahead even when it was
    # written after its read or belongs to another tail
    "ahead_header": [
        ("else if (enqueue_live && enqueue_set_held && set_tail[enqueue_set] != F_NONE && !set_tail_stale[enqueue_set]\n"
         "                 && set_tail_unit[enqueue_set] == enqueue_descriptor.tail)",
         "else if (enqueue_live && enqueue_set_held && set_tail[enqueue_set] != F_NONE)"),
        ("        if (set_tail_stale[enqueue_set]) begin\n"
         "          enqueue_held  <= 1'b1;\n"
         "          enqueue_got   <= 1'b0;\n"
         "          enqueue_hot <= enqueue_at(E_READ);\n"
         "        end else if (set_tail[enqueue_set] == F_GOT) begin",
         "        if (set_tail[enqueue_set] == F_GOT) begin"),
    ],
    # the same, and the link is written to the header read ahead, as row S1
    # describes: the record linked after it is lost
    "ahead_link": [
        ("else if (enqueue_live && enqueue_set_held && set_tail[enqueue_set] != F_NONE && !set_tail_stale[enqueue_set]\n"
         "                 && set_tail_unit[enqueue_set] == enqueue_descriptor.tail)",
         "else if (enqueue_live && enqueue_set_held && set_tail[enqueue_set] != F_NONE)"),
        ("        if (set_tail_stale[enqueue_set]) begin\n"
         "          enqueue_held  <= 1'b1;\n"
         "          enqueue_got   <= 1'b0;\n"
         "          enqueue_hot <= enqueue_at(E_READ);\n"
         "        end else if (set_tail[enqueue_set] == F_GOT) begin",
         "        if (set_tail[enqueue_set] == F_GOT) begin"),
        ("enqueue_request <= write_pair(unit_pair(enqueue_descriptor.tail), header);",
         "enqueue_request <= write_pair(unit_pair(enqueue_set_held && set_tail[enqueue_set] == F_GOT\n"
         "                                                 ? set_tail_unit[enqueue_set] : enqueue_descriptor.tail), header);"),
    ],
    # the tail header of a new queue is read ahead as of any other
    "fresh_mark": [
        ("if (set_busy[response_set] && !response_bad && !set_fresh[response_set]) begin",
         "if (set_busy[response_set] && !response_bad) begin"),
    ],
    # a frame whose queue's open is still waiting for the walk is read ahead
    "opening_mark": [
        ("                  || front_opening;\n", ";\n"),
    ],
    # a session map answer serves a staging of its entry whatever session
    # the entry holds by then
    "answer_session": [
        ("last_match  = last_answer.valid && last_answer.index == ahead_target && last_answer.session == ahead_target_session\n",
         "last_match  = last_answer.valid && last_answer.index == ahead_target\n"),
        ("key_answer         <= stage_answer.valid && stage_answer.index == release_index\n"
         "                          && stage_answer.session == entry.session;",
         "key_answer         <= stage_answer.valid && stage_answer.index == release_index;"),
    ],
    # a drain answer taken two clocks after its write comes from the block
    # RAM read that met the write
    "answer_bypass": [
        ("assign answer_take = answer_met[1] ? answer_written[1] : answer_front;",
         "assign answer_take = answer_front;"),
    ],
    # the restart of an active queue leaves the sweep's round running
    "restart_sweep": [
        ("release_rescan || enqueue_head_moved;", "release_rescan;"),
    ],
    # the session of a drain end found done is answered at once from the
    # active entry, without waiting for the binding being applied or looking
    # at the bind FIFO
    "drain_session": [
        ("if (session_hold && hold_age >= 2'd2 && !bind_pop && !bind_job && bind_settle == '0 && !ask_look) begin",
         "if (session_hold && !ask_look) begin"),
        ("pending_session       <= found ? bind_fifo[newest][15:0] : ask_copy;",
         "pending_session       <= ask_copy;"),
    ],
}

source, target, fault = sys.argv[1:4]
text = open(source).read()
for old, new in FAULTS[fault]:
    if text.count(old) != 1:
        sys.exit(f"plant.py: anchor of {fault} found {text.count(old)} times")
    text = text.replace(old, new)
open(target, "w").write(text)
