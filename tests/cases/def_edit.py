# ============================================================================
# def_edit.py : moves one pin onto another pin's net in a DEF
# ============================================================================
import re
import sys


def move_connection(text, instance, pin, onto_instance, onto_pin):
    """Takes (instance pin) off its net and adds it to the net of
    (onto_instance onto_pin). Returns the new text and that net's name."""
    text, count = re.subn(rf"\( {re.escape(instance)} {pin} \)\s?", "", text, count=1)
    if count != 1:
        sys.exit(f"{instance} has no {pin} connection")

    position = text.find(f"( {onto_instance} {onto_pin} )")
    if position < 0:
        sys.exit(f"{onto_instance} has no {onto_pin} net")

    # Net statement that holds the target pin
    start = text.rfind("\n", 0, position) + 1
    while not text[start:position].lstrip().startswith("- "):
        start = text.rfind("\n", 0, start - 1) + 1
    name_start = text.index("- ", start) + 2
    name_end = text.index(" ", name_start)
    net = text[name_start:name_end]
    text = f"{text[:name_end]} ( {instance} {pin} ){text[name_end:]}"
    return text, net
