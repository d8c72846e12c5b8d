#!/usr/bin/env python3
import sys

SAME_CYCLE_POP = "!(pop_valid && pop_bag == push_bag && pop_single)"

# each change replaces the same-cycle pop term of the link write
CHANGES = {
    "same_cycle_pop": "!(1'b0)",
    "pop_single_dropped": "!(pop_valid && pop_bag == push_bag)",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CHANGES:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(CHANGES)} RTL OUTPUT")
    change, rtl_path, output_path = sys.argv[1:]
    with open(rtl_path) as rtl:
        text = rtl.read()

    # a changed RTL must stop the run rather than give a copy without the mutation
    if text.count(SAME_CYCLE_POP) != 1:
        sys.exit(f"{rtl_path}: expected the term {SAME_CYCLE_POP} exactly once")
    if text.count("module egr_order_queue (") != 1:
        sys.exit(f"{rtl_path}: expected one module egr_order_queue")

    text = text.replace(SAME_CYCLE_POP, CHANGES[change])
    text = text.replace("module egr_order_queue (", "module egr_order_queue_mutant (")
    with open(output_path, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
