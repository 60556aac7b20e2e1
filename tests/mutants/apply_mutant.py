#!/usr/bin/env python3
"""Write a copy of the RTL with one mutant of the sign-off draw put in by hand."""

import os
import re
import sys

# Each mutant is a list of edits (file, text, replacement), applied in order. A mutant that
# acts on one instance of a shared module first copies that module under a new name.
COPY = 'copy'

MUTANTS = {
    # the RTL as it is, to see the proof pass where nothing was changed
    'none': [],

    # The busy level falls in any busy cycle without an apply unless the acknowledge is up with the
    # request low (teq_coef_sets.sv lines 169 and 170). The draw's condition inverted at line 169 and
    # its inverted value at line 170 give the same next state, so this edit stands for both.
    'coef_sets_169': [('rtl/teq_coef_sets.sv',
                       "        end else if (ack_q && !commit_req_sync) begin\n"
                       "            busy_q <= 1'b0;\n",
                       "        end else if (!(ack_q && !commit_req_sync)) begin\n"
                       "            busy_q <= 1'b0;\n")],

    # pass 2's copy of RADIUS3 written on steps 1 to 6 instead of step 0 (teq_points.sv line 184)
    'points_184': [(COPY, 'rtl/teq_points.sv', 'teq_points', 'teq_points_pass2'),
                   ('rtl/menkar_teq.sv',
                    "    teq_points u_points_pass2 (",
                    "    teq_points_pass2 u_points_pass2 ("),
                   ('teq_points_pass2',
                    "                    c_r[product_slot] <= slot_radius3[product_slot];\n",
                    ""),
                   ('teq_points_pass2',
                    "        end else begin\n"
                    "            case (product_step)\n",
                    "        end else begin\n"
                    "            if (product_step != 3'd0) begin\n"
                    "                c_r[product_slot] <= slot_radius3[product_slot];\n"
                    "            end\n"
                    "            case (product_step)\n")],

    # the register side's held reset taken straight from the pins, as in test mode
    # (teq_reset_sync.sv line 24 in u_regfile.u_held_rst_sync)
    'reset_sync_24': [('rtl/teq_regfile.sv',
                       "        .clk         (reg_clk),\n"
                       "        .async_rst_n (pin_rst_n | pin_reg_rst_n),\n"
                       "        .test_mode   (test_mode),\n",
                       "        .clk         (reg_clk),\n"
                       "        .async_rst_n (pin_rst_n | pin_reg_rst_n),\n"
                       "        .test_mode   (1'b1),\n")],

    # pass 2's drain count never falls, so its clock gate stays open after the first pass 2
    # (teq_sched.sv line 456)
    'sched_456': [('rtl/teq_sched.sv',
                   "                pass2_drain_q <= pass2_drain_q - 6'd1;\n",
                   "                pass2_drain_q <= pass2_drain_q - 6'd0;\n")],

    # Lane 1's lower limit of LLR 3 at -8184 instead of -8192. The draw names no LLR, but the
    # words that test=limits reports wrong differ in bit 52 alone, which is LLR 3 of lane 1.
    # The scalers are one instance in the lane loop, so the copy takes the lane as a parameter
    # and changes lane 1 alone. The bench kills this one, so its proof must not pass.
    28: [(COPY, 'rtl/teq_llr_scale.sv', 'teq_llr_scale', 'teq_llr_scale_lane1'),
         ('rtl/menkar_teq.sv',
          "        teq_llr_scale #(\n"
          "            .SIDE_WIDTH (3)\n"
          "        ) u_llr_scale (",
          "        teq_llr_scale_lane1 #(\n"
          "            .SIDE_WIDTH (3),\n"
          "            .LANE       (lane)\n"
          "        ) u_llr_scale ("),
         ('teq_llr_scale_lane1',
          "    parameter int SIDE_WIDTH = 8\n",
          "    parameter int SIDE_WIDTH = 8,\n"
          "    parameter int LANE = 0\n"),
         ('teq_llr_scale_lane1',
          "            below[k] = whole[k] < -16'sd8192;\n",
          "            below[k] = whole[k] < ((LANE == 1 && k == 3) ? -16'sd8184 : -16'sd8192);\n")],

    # an unmapped address taken as mapped, killed by test=chain
    110: [('rtl/teq_regfile.sv',
           "    assign refused = !is_mapped\n",
           "    assign refused = 1'b0\n")],
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit('apply_mutant.py: edit not found exactly once in %s' % where)
    return text.replace(old, new)


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: apply_mutant.py NAME OUT_DIR RTL_FILE...')
    number = int(sys.argv[1]) if sys.argv[1].isdigit() else sys.argv[1]
    out_dir = sys.argv[2]
    files = sys.argv[3:]
    if number not in MUTANTS:
        sys.exit('apply_mutant.py: no edit for mutant %s' % number)
    sources = {name: open(name).read() for name in files}
    copies = {}

    for edit in MUTANTS[number]:
        if edit[0] == COPY:
            _, path, module, name = edit
            header = re.search(r'^module %s\b' % module, sources[path], re.M)
            if not header:
                sys.exit('apply_mutant.py: module %s not found in %s' % (module, path))
            end = sources[path].index('endmodule', header.start()) + len('endmodule')
            body = sources[path][header.start():end]
            copies[name] = (path, 'module %s' % name + body[header.end() - header.start():])
            continue
        where, old, new = edit
        if where in copies:
            path, body = copies[where]
            copies[where] = (path, replace_once(body, old, new, where))
        elif where in sources:
            sources[where] = replace_once(sources[where], old, new, where)
        else:
            sys.exit('apply_mutant.py: %s is not among the RTL files' % where)

    for path, body in copies.values():
        sources[path] += '\n' + body + '\n'
    for name, text in sources.items():
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, 'w') as out:
            out.write(text)


if __name__ == '__main__':
    main()
