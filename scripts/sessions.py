"""Tool sessions of the project's timing checks"""

import os
import shlex
import subprocess


def run_session(command, script, log, environment):
    """Run a Tcl script in the timing tool; {script} and {log} in the command are filled in"""
    with open(log, "w") as stream:
        result = subprocess.run(command.format(script=script, log=shlex.quote(str(log))), shell=True,
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def tcl_words(line):
    """Words of a Tcl list of plain words and braced names"""
    words, index = [], 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            depth, end = 1, index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def env(**values):
    environment = dict(os.environ)
    environment.update(values)
    return environment
